#!/usr/bin/env python3
"""Subtracts a SAIF dumped to FROM_NS from one dumped to TO_NS of the same run."""
import re
import sys

FIELD = re.compile(r"\((T0|T1|TZ|TX|TB|TC|IG) (\d+)\)")


def fail(text):
    sys.exit(f"saif_window: {text}")


def main():
    early_path, late_path, from_ns, to_ns, out_path = sys.argv[1:6]
    late = open(late_path).read().splitlines()
    early = open(early_path).read().splitlines() if early_path != "-" else None
    if early is not None and len(early) != len(late):
        fail(f"{early_path} and {late_path} hold different signals")
    scale = None
    with open(out_path, "w") as out:
        for index, line in enumerate(late):
            unit = re.match(r"\s*\(TIMESCALE (\d+)\s*(\w+)\)", line)
            if unit:
                scale = int(unit[1]) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1, "ps": 1e-3, "fs": 1e-6}[unit[2]]
            if re.match(r"\s*\(DURATION \d+\)", line):
                if scale is None:
                    fail(f"{late_path} gives no TIMESCALE before its DURATION")
                line = f"(DURATION {round((float(to_ns) - float(from_ns)) / scale)})"
            elif FIELD.search(line) and early is not None:
                before = dict(FIELD.findall(early[index]))
                if line.split("(T0")[0] != early[index].split("(T0")[0]:
                    fail(f"line {index + 1} names different signals in the two dumps")

                def less(found):
                    value = int(found[2]) - int(before.get(found[1], 0))
                    if value < 0:
                        fail(f"line {index + 1} counts less at {to_ns} ns than at {from_ns} ns")
                    return f"({found[1]} {value})"
                line = FIELD.sub(less, line)
            out.write(line + "\n")


if __name__ == "__main__":
    main()
