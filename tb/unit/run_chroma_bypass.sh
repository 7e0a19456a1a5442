#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
mkdir -p build/chroma_bypass

sby -f -d build/chroma_bypass/prove tb/unit/chroma_bypass.sby > build/chroma_bypass/sby.log || true
tail -1 build/chroma_bypass/sby.log
grep -q 'DONE (PASS' build/chroma_bypass/sby.log
