Control
=======

The control logic is small and sits between the register port and the
datapath. ``dbf_regs`` is the AXI4-Lite slave and holds the registers on
``axi_clk``. ``dbf_config`` keeps the ``core_clk`` copy of the picture
configuration and raises the start and done events. Two ``dbf_reset_sync``
instances give each clock domain its own reset. ``modra_dbf`` only wires these
to the front and back ends. What is seen at the ports is specified in the
interface manual, and this section describes how it is built.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - Clock
     - Functional
     - Shift
     - Logic
   * - ``core_clk``
     - 1.000 ns
     - 10 ns
     - datapath, SRAMs, both streams, ``dbf_config``
   * - ``axi_clk``
     - 2.000 ns
     - 10 ns
     - ``dbf_regs``

Every rising edge of ``axi_clk`` coincides with a rising edge of
``core_clk``. The block has two modes. In ``func`` both ``scan_en`` and
``test_mode`` are 0. In ``shift`` both are 1 and both clocks run at 100 MHz.
``test_mode`` opens every clock gate through its ``test_enable`` pin and holds
both synchronized resets inactive, so the chains shift through every flop
except the synchronizers, which are not scanned.

Resets
------

Each raw reset pin feeds a two-flop synchronizer clocked by its own domain.
Assertion and release both pass the two flops, so the whole domain, ports
included, enters and leaves reset on one clock edge. No flop in the block has
an asynchronous reset, because no ASAP7 scan flop has one. The synchronized
reset ``rst_n`` is used in three ways:

* control flops reset synchronously (``if (!rst_n)`` in the clocked block),
* every ready and valid output is the AND of its registered value and
  ``rst_n``, so a port is idle from the edge at which the domain enters reset,
  one edge before the synchronous resets act,
* every clock gate is enabled while ``rst_n`` is low, so that the synchronous
  resets reach flops whose gate would otherwise be closed.

The ``busy`` and ``done_request`` outputs of ``dbf_config`` are masked with
``rst_n`` like a valid output. At the edge at which the core's synchronous
resets act, ``dbf_regs`` therefore sees no picture, although ``busy_flag``
and ``done_flag`` still hold their old values.

Datapath flops have no reset. The resets of the control logic are listed
below. A core reset leaves the registers alone, and an AXI reset leaves the
core's copy of the configuration and its BUSY flag alone.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Flop
     - Reset value
     - Reset by
   * - ``start_request``, ``done_acknowledge``
     - 0
     - AXI reset
   * - registers, ``irq_status``
     - as in the register map
     - AXI reset
   * - write and read channel state
     - idle
     - AXI reset
   * - ``start_acknowledge``, ``picture_start``, ``picture_active``,
       ``busy_flag``, ``done_flag``
     - 0
     - core reset
   * - copy of the configuration
     - none
     - loaded at each start

Register slave
--------------

Each AXI channel has a holding register. The write address and write data
are taken into their holding registers as they arrive, in either order, and
the write commits at the next edge after both are held. At that edge the
response is registered and ``s_axi_bvalid`` rises. The ready of a channel is
low while its holding register is full or a response is waiting, so the slave
takes one write at a time without any ordering rule between the address and
the data. A read address is held for one cycle, the selected register is
registered into the read data at the next edge, and ``s_axi_rvalid`` rises.

Because a write and a read each take one edge after their last transfer, a
read whose address arrives on the same edge as the write's last transfer
samples the register at the edge where the write commits, and returns the
old value. This is the outcome that the interface manual specifies.

PICTURE_SIZE is merged bytewise with the strobes before the width and height
limits are applied, so a partial write can never store a value above the
limit. The write response is decided at the commit edge from the address, the
strobes and the current BUSY, and the register update uses the same decode.

Picture configuration
---------------------

``dbf_config`` takes a start when it sees ``start_request`` high and its own
``start_acknowledge`` low. At that edge it copies the six configuration
fields from the registers and sets ``picture_active`` and ``busy_flag``, and
in the next cycle ``picture_start`` is high for one cycle. The copy stays
stable until the next start, which cannot be taken before the picture is
done.

The picture is done when ``picture_active`` is high, ``front_done`` and
``back_idle`` are both high and ``picture_start`` is low. The last term is
needed because ``front_done`` still shows the previous picture in the cycle
in which ``picture_start`` is high, and is cleared only at the edge that ends
it. At the done edge ``picture_active`` falls and ``done_flag`` rises.
``busy_flag`` stays high until the ``axi_clk`` domain has taken the done
event, and it falls together with ``done_flag``. The outputs ``busy`` and
``done_request`` are these two flags while the domain is out of reset.

Clock crossing
--------------

The two clocks are synchronous, so every path between them is timed by the
constraints, and no synchronizer is needed. A signal that ``core_clk``
launches at an edge where ``axi_clk`` has no edge is captured by ``axi_clk``
one ``core_clk`` period later, and the reverse holds for every path from
``axi_clk`` to ``core_clk``. Both directions are therefore timed at 1.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - Direction
     - Kind
   * - the six configuration fields
     - to core
     - levels, read only at the edge that takes a start
   * - ``start_request``
     - to core
     - request of the start handshake
   * - ``start_acknowledge``
     - to AXI
     - acknowledge of the start handshake
   * - ``busy``
     - to AXI
     - level, read by STATUS and by the START check
   * - ``done_request``
     - to AXI
     - request of the done handshake
   * - ``done_acknowledge``
     - to core
     - acknowledge of the done handshake

Levels need no protocol because each side samples the other at every one of
its own edges. Events need one, since a one-cycle ``core_clk`` pulse can fall
between two ``axi_clk`` edges and an ``axi_clk`` level is seen by ``core_clk``
twice. Both events therefore use a four-phase handshake. The requester raises
its request and holds it until it sees the acknowledge. The receiver acts when
it sees the request high with its own acknowledge low, and its acknowledge
then follows the request. The receiver acts exactly once for each request,
whatever the phase between the two clocks, because it acts only while its
acknowledge is low and the acknowledge is set at the edge at which it acts.
The requester cannot raise a new request until it has seen the acknowledge
fall, so two requests cannot merge.

For the start, ``start_request`` rises at an ``axi_clk`` edge, which is
always a ``core_clk`` edge too, so the sequence below is the only one.
Edges are counted in ``core_clk`` cycles from the edge at which START
commits.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Edge
     - ``axi_clk``
     - Event
   * - 0
     - yes
     - ``start_request`` rises, and STATUS.BUSY reads 1 from here
   * - 1
     - no
     - the start is taken, ``busy`` and ``start_acknowledge`` rise
   * - 2
     - yes
     - ``start_request`` falls
   * - 3
     - no
     - ``start_acknowledge`` falls

STATUS.BUSY is ``busy`` OR a ``start_request`` that ``start_acknowledge``
has not yet answered. From edge 1 the start is carried by ``busy`` alone,
so a core reset that acts at edge 2 clears BUSY at that edge although the
request is still high.

The done event is raised at whichever ``core_clk`` edge the picture ends on,
so both phases occur. Edges are counted from the edge at which
``done_request`` rises.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Event
     - Raised at an ``axi_clk`` edge
     - Raised between ``axi_clk`` edges
   * - ``done_request`` rises
     - 0
     - 0
   * - DONE is set, ``done_acknowledge`` rises
     - 2
     - 1
   * - ``done_request`` and ``busy`` fall
     - 3
     - 2
   * - ``done_acknowledge`` falls
     - 4 or later
     - 3 or later

``done_acknowledge`` falls at the first edge at which the clock gate of
``dbf_regs`` is open after ``done_request`` has fallen, which can be much
later than the table shows. A new done event cannot come first, because it
needs a new START. START is refused until ``busy`` has fallen with
``done_request``, and the edge at which START commits clears
``done_acknowledge``. The start handshake is protected in the same way, since
its next request also needs ``busy`` to fall first.

Either domain can be reset while the other runs. The synchronous resets and
the masking of ``busy`` and ``done_request`` keep both handshakes
consistent. The first edge at which the ``core_clk`` domain is in reset is
the edge at which its synchronous resets act, and the table gives the state
that ``dbf_regs`` sees from that edge on.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - State at the reset
     - Core reset alone
     - AXI reset alone
   * - start requested, not yet taken
     - The request stays high and is taken at the first edge after the core
       reset ends.
     - Only possible while the core is also in reset. The request is dropped.
   * - start taken, request still high
     - ``start_acknowledge`` resets to 0 while the request is high, and the
       request falls at the same ``axi_clk`` edge, so the start is not
       taken twice. ``start_acknowledge`` is not masked with the reset for
       this reason.
     - The request resets to 0, and ``start_acknowledge`` follows it.
   * - picture running
     - Abandoned, and ``busy`` reads 0. A START that commits at the first
       edge returns OKAY and is held until the reset ends.
     - Continues on its copy, and ``busy`` stays 1.
   * - done requested, not yet taken
     - ``done_request`` reads 0 and the event is dropped, even when the
       first edge is an ``axi_clk`` edge.
     - ``done_acknowledge`` stays 0, and the event is taken at the first edge
       after the AXI reset ends.
   * - done taken, request still high
     - ``done_request`` reads 0 and ``done_acknowledge`` follows it.
     - ``done_acknowledge`` resets to 0 while the request falls at the next
       ``core_clk`` edge, before the AXI domain leaves reset.

Clock gating
------------

Each control module has one coarse clock gate, and synthesis adds fine gates
on the register enables below it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Gate enable
   * - ``dbf_regs``
     - reset, any of the three AXI valid inputs, a write ready to commit, a
       held read address, a pending response, ``start_request`` or
       ``done_request``
   * - ``dbf_config``
     - reset, ``start_request``, ``start_acknowledge``, ``done_request``,
       or ``picture_active`` with ``front_done``

The ``dbf_regs`` enable takes the AXI valid inputs directly, so that a
transfer is never delayed by a cycle. They arrive 900 ps into the 2.0 ns
period, which leaves the gate's setup ample time. With no picture and no
register traffic both gates are closed. While a picture runs, the
``dbf_config`` gate stays closed until the front end is done.

Unit testbench
--------------

``tb/unit/regs_tb.sv`` tests ``dbf_regs`` and ``dbf_config`` with both reset
synchronizers, with a stand-in for the front end's ``front_done`` that
``picture_start`` clears one cycle late, as the front end does. It runs in
about 2.5 us of simulated time and ends with ``BENCH PASS`` when every check
passes. ``tb/unit/run_regs.sh`` (``make regs-bench``, part of ``make ci``)
builds it with Verilator, runs it and fails on any miss.

It checks the reset value of every register, whole-word and byte-strobed
writes with read-back, the width and height limits, reserved bits, SLVERR for
ID, STATUS and a START while BUSY, DECERR with read data 0 for unmapped and
unaligned addresses, the three orders of write address and data with the
exact edge of each response, a second write held off until the first
response, a read and a write of one register on the same edge, one edge
apart and with the write half received, the configuration copy and its
stability under later writes, the done event on both ``core_clk`` phases, a
back end that stays busy after ``front_done``, DONE_ENABLE and the W1C clear,
a clear falling before, on and after the edge of a done event, an AXI reset
with BUSY surviving it, an AXI reset in mid-transaction with the done event
inside it and a write offered through it, a core reset abandoning a picture,
a START held through a core reset and released on both phases, both
resets together, and a core reset whose edge 3 is an ``axi_clk`` edge with
a START, a STATUS read or a done event at that edge, or a START taken just
before it (test plan, section Register unit bench). A monitor fails the run
if any AXI ready or valid output, or ``irq``, is high while the AXI domain
is in reset.

The bench also runs on Icarus Verilog 13 (``iverilog -g2012``), with the
same outcome as on Verilator. It was seen
to fail on each of these altered copies: a wrong ID expectation, a clear of
DONE that wins over the done event, ``s_axi_awready`` not gated by the reset,
a done condition without the ``picture_start`` term, a width limit of 120, a
BUSY without the pending start, and a write held back by a pending read.
