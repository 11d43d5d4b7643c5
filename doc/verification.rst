Nocera-CDPC verification
========================

The testbench ``cdpc_tb`` is written from the specification and the interface
notes. It checks ``dac_valid``, ``dac_i`` and ``dac_q`` in every ``clk`` cycle
against its own implementation of the specification's equations (section
Cycle-exact behaviour), and ``csr_ack`` and ``csr_rdata`` in every ``reg_clk``
cycle. Each live register write is resolved to a single switch cycle inside
its window, and every output is then checked against the configuration at
that time. The ``vectors`` run also compares the design with vector files
from the reference model, for the ``TAPS`` value that the ID register reports.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - impulse latency on each lane (18 on all four), then 3,000 sustained
       cycles with random data, taps and delays; the output rate and the
       activity for power
   * - ``vectors``
     - the model's workload, extremes and rounding-boundary vectors, bit for
       bit in every cycle
   * - ``idle``
     - idle entered in mid-traffic with ``sc_valid`` toggling, re-enable,
       lanes stopped one by one with the last one under traffic, the drain
       to zero
   * - ``delays``
     - delays 0 and 500 on every lane, and writes above 500 that read back
       and act as 500
   * - ``registers``
     - every address, unused addresses, back-to-back accesses with
       ``csr_req`` held, read after write, held read data
   * - ``live``
     - DELAY changes 0 to 500, 500 to 0, +1, +2, +3, -1 and 100 to 250 in
       all four word phases, and TAP and ENABLE writes on running lanes
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic at 32 cycles, in every ``reg_clk``
       phase of a read and a write, and with a request that reaches the
       core as R ends
   * - ``reg_reset``
     - ``reg_rst_n`` at 8 cycles, alone and in every phase of an access; a
       write in flight lands whole or not at all; a request right after
       the reset
   * - ``resets``
     - both resets together and overlapped in three orders, from a random
       start with a write in flight
   * - ``extremes``
     - every operand at the four corners, including the one FIR value that
       saturates at ``TAPS`` = 4
   * - ``scan_reset``
     - capture mode with an ``rst_n`` pulse and ``reg_rst_n`` pulses (alone,
       in five phases of an access, with a request held through the reset
       and with one issued as it ends), a 300-cycle scan shift, both resets
       at minimum length, then normal operation

In ``test_mode`` the bench takes both reset pins as acting in their own
cycle, so the port's reset P(r) is 1 in every ``reg_clk`` cycle in which
``reg_rst_n`` is low, as R is for ``rst_n`` (specification, section Resets).
A request held through such a reset is then accepted at the first edge after
``reg_rst_n`` rises.

Rounding-boundary vectors
-------------------------

The rounding-boundary vectors put every branch sum on and next to a rounding
boundary, including a negative tie plus each low bit's weight, since a stuck
low bit of a branch sum shows only there. The FIR's tap sum S gets the same
goals with a step of 1: ties of either sign, S within 16 of a tie, and negative
ties plus 32 and 64.

The file has two parts and one set of taps per lane. In the first 1,500 cycles
all taps carry samples together. The generator first picks the lane outputs
that the bank needs, then solves each cycle's samples from them and the
lane's history, choosing among the solutions the one nearest an FIR goal. Tap
0 of each lane lies near 128 in magnitude and within 10 degrees of an axis,
so that every lane output up to 40 can be reached whatever the later taps
add, and the later taps are small and odd. In the second part impulses spaced
by the tap count put each tap alone on the sum, one cycle after the other,
each impulse aimed at the least covered goal of one tap.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cycles
     - sums within 16 of a tie, all taps together
     - the same, each tap alone
   * - 2
     - 1,653
     - 455 to 502 per lane and part
     - 19 to 29
   * - 3
     - 1,814
     - 452 to 502
     - 20 to 33
   * - 4
     - 2,039
     - 466 to 502
     - 22 to 47

Every lane, part and tap has ties of both signs in both parts of the file.
The figures are those that the vector generator prints.

Own tests of the RTL
--------------------

Clock gating
~~~~~~~~~~~~

The clock-gating test (``make check-clock-gating``) simulates the RTL in
Icarus at ``TAPS`` 2, 3 and 4 in ``func`` mode. It drives the ports only and
watches the five gated clocks, the gates' test pins and the configuration's
EN_k inside the design. A gate open in cycle c passes edge c + 1, through its
latch. When EN_k falls at edge s the lane clock therefore passes exactly 16
more edges, s + 1 to s + 16, one for each flush cycle s to s + 15, and none
from s + 17 on; edge s still belongs to the last cycle with EN_k = 1. The
bank clock does the same after the last lane stops. EN_k is a ``clk``
register, so only the latch adds its cycle. R(c) lags ``rst_n`` by the two
synchronizer edges.

Every cycle of every gate is checked against that schedule. An edge that
should not pass is put down to the first gate input that explains it: the
test pin, then the flush or drain counter, then the enable term.

.. list-table::
   :header-rows: 1

   * - item
     - checks
   * - ``lane_run``, ``bank_run``
     - every edge passes while the lane, or any lane, is enabled
   * - ``flush``, ``drain``
     - exactly 16 edges after each disable, then none, measured over 40
       cycles on 13 lane and 4 bank disables
   * - ``lane_enable``, ``bank_enable``
     - no edge while disabled past the flush, idle after reset included
   * - ``reset_open``
     - every gate passes every edge in core reset, with lanes running, in a
       flush and in idle
   * - ``scan_open``
     - every gate passes every edge with ``scan_en`` high, in idle, with lanes
       running and in a flush, with and without ``test_mode``
   * - ``test_enable``
     - each gate's test pin follows ``scan_en``

The bad cases in ``tests/cases`` are the four surviving mutants written as
patches: the lane 0 gate's test enable tied high, bit 1 of the lane 1 flush
counter stuck at 1 in its decrement, the lane 2 flush counter decrementing
past zero, and the lane 1 gate enable taking its lane enable as 1. They fail
on ``test_enable``, ``flush``, ``flush`` and ``lane_enable``
(``make check-clock-gating-cases``). One run takes about 15 s.

Stale SRAM words
~~~~~~~~~~~~~~~~

``make check-stale-words`` proves with SymbiYosys (smtbmc with z3,
k-induction of depth 6) on ``cdpc_delay_line`` and its SRAM model, for every
sequence of enables, resets, delays and samples after a reset, that the lane
select never passes a read of a word that the SRAM held at that reset. The
proof watches one word at an arbitrary address and carries the invariant that
every word younger than the fill count was written since the reset. Its bad
case, a fill counter that the reset does not clear, fails.

Mutants and coverage
--------------------

In release run R1 (``TAPS`` = 4)
the benches reach 100% of lines (243 of 243) and 98.7% of branches (78 of 79),
and catch 27 of 30 mutants over all modules and 18 of 20 in control logic. The
eleven runs took 0.81 s of simulation there. No test at the ports sees the
five survivors, so each has its own answer:

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - ``position`` reset value, bit 7 inverted (``cdpc_delay_line``)
     - equivalent at the ports, by the argument below; not proved as a whole
   * - ``test_enable`` stuck at 1 at the lane 0 gate
     - clock-gating test, item ``test_enable``
   * - bit 1 of the lane 1 flush counter stuck at 1 in its decrement
     - clock-gating test, item ``flush``
   * - the lane 2 flush condition stuck at 1
     - clock-gating test, item ``flush``
   * - the lane 1 enable stuck at 1 in the gate enable
     - clock-gating test, item ``lane_enable``

The ``position`` mutant resets the counter to 128 instead of 0. Both designs
count the same lane clock edges and reset at the same edges, so after the
first reset the mutant's position is always the original's plus 128, modulo
512. The counter is used only for the word phase (bits 1:0, unchanged), the
write address (bits 8:2) and the read index, which is the position less the
delay. Both addresses therefore move by 32 words, and the mutant behaves
exactly as the original would with SRAM word w held in word w + 32. It can
differ at the ports only if the outputs depend on what the SRAM holds at a
reset, and the stale-words proof shows that no such word reaches the lane
select. The proof is mechanical. The step from it to the mutant is by
inspection of the RTL and is not a proof.

Register-port testbench
~~~~~~~~~~~~~~~~~~~~~~~

A second draw (seed 2) left survivors in the register port and the clock
control. The register-port ones show only in the exact timing of an access,
that is, the cycle in which it switches and the edge at which the port
accepts it and captures its fields. ``cdpc_tb`` resolves each switch
anywhere inside its window and holds the fields until ``csr_ack``, so it
cannot see them. We answer them with a second testbench of ``cdpc``,
``register_port_tb``. It runs
``reg_clk`` at its specified 5.0 ns, asynchronous to ``clk`` at 0.832 ns, so
the phase between the clocks moves by 8 ps in every ``reg_clk`` cycle and
passes through every alignment about 13 times in a run. It drives and reads
the ports only. Sign-off runs it beside ``cdpc_tb`` with seeds 1 and 2, which
set the starting phase, and ``make check-register-port`` builds and runs it
alone under Verilator. A run covers about 1,400 ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - item
     - checks
   * - ``switch_cycle``
     - each lane, started alone on a constant full-scale sample, gives its
       first nonzero DAC sample 18 cycles after the switch and its last one
       10 cycles after the disable
   * - ``write_bits``
     - a walking one through bits 0 to 31 of DELAY and TAP writes on all
       four lanes, read back (DELAY above 500 as 500, TAP bits 31:16 as zero)
   * - ``held_fields``
     - ``csr_we``, ``csr_addr`` and ``csr_wdata`` changed half a cycle after
       the accepting edge, on a read and on a write
   * - ``core_wait``
     - a write accepted in core reset, its fields changed while it waits; it
       is acknowledged 3 to 5 cycles after R ends and lands on the reset
       configuration
   * - ``reset_accept``
     - a write held through a register reset is accepted at the third edge
       after ``reg_rst_n`` rises, its fields changed right after that edge;
       no ``csr_ack`` in the reset, and ``csr_rdata`` zero after it
   * - ``ack``, ``rdata_hold``, ``dac_valid``
     - ``csr_ack`` one cycle wide, 3 to 8 cycles after the accepting edge;
       ``csr_rdata`` held between acknowledges; ``dac_valid`` in every cycle

The bench takes the switch cycle of an access as the cycle that begins at
the third ``clk`` edge after the accepting ``reg_clk`` edge, which is what the
two-flop request synchronizer gives (specification, section Register port).
This is tighter than the window of the interface notes, so a port with a
deeper synchronizer would fail ``switch_cycle`` while meeting the interface.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - the second flop of the request synchronizer clocked on the falling
       edge (seed 2, mutant 13)
     - ``switch_cycle``: every switch comes one cycle early
   * - the field capture's accept stuck at 1 (seed 2, mutant 93)
     - ``held_fields``: a read returns zero once ``csr_we`` has changed;
       ``core_wait`` also fails
   * - the reset value of ``busy`` inverted (seed 2, mutant 109)
     - ``reset_accept``: the held request is accepted one edge late, with the
       changed fields
   * - bit 3 of the lane 1 flush count inverted while the lane is disabled
       (seed 2, mutant 96)
     - not seen at the ports; clock-gating test, item ``flush``
   * - bit 26 of the captured write data stuck at 0 (an earlier seed 2 draw)
     - ``write_bits``: DELAY_2 reads 0 where 500 is due

Mutant 96 keeps the lane 1 flush count from settling at zero, so the lane
clock runs on after the flush and stops for only one cycle in 17. The flush
itself still completes. The lane output is held at zero while the lane is
disabled, and a restart reads neither the FIR history nor SRAM words from
before it, so the extra edges reach no port. This is by inspection of the
RTL and was not proved.

Each of the five is written as a patch in ``tests/cases``.
``make check-register-port-cases`` shows the bench failing on the four
register-port patches at the items above, and the unpatched RTL passes
``make check-register-port`` (seeds 1 and 2). The flush patch fails the
clock-gating test at ``flush``. All five are registered as sign-off faults,
but sign-off's fault check was not run on them. With the new bench, sign-off's
function checks give:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - seed 2
     - 30 of 30
     - 19 of 20
     - 96
   * - default
     - 27 of 30, 1 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 5, 7, 10, 92, 103, 106, 110

At a release only ``cdpc_tb`` counts, and the seed 2 draw then stays at 29 of
30 and 17 of 20. Both runs reach 100% of lines (260 of 260) and 98.8% of
branches (80 of 81). The default draw's survivors are those of release run R1
in the table above, apart from 106 (``~reset`` taken as 1 in the lane 3
delay line's ``running``) and 110 (``enable[k] | reset`` stuck at 1 in the
lane gate enable), which were not examined. The bench item for the
``reg_clk`` period stays open, because sign-off judges the applied clock
periods on ``cdpc_tb`` alone.

Release 1.1
-----------

The patch in ``eco/`` changes the bench of the patched copy together with its
RTL and model, so that the copy is verified as release 1.0 is:

- The reference of the bench and the model clamp every DAC code to -127 to
  +127, and the model's vector files are regenerated from it.
- A boundary case joins the vectors run at every ``TAPS``. Held samples take
  each branch's sum to values that round to -129, -128, -127, +127 and +128,
  on I and Q, at least twice each, and the generator stops with an error if
  it cannot reach one.
- Every run fails on a DAC sample of 8'h80, apart from the reference.
- The workload run ends with 200 cycles of full-scale traffic (corner taps,
  random samples), which must reach both -127 and +127. The release 1.0
  workload never rounds to -128, so without this segment the check would
  not act there.

Against the release 1.0 branch in a scratch copy, the copy's workload,
vectors and extremes runs fail with the -128 message, and so do four clamp
faults written by hand (the -128 term left out, the limit's bit 0 at 0, a
compare with 8'h81, and the two conditions joined by AND). Sign-off's
``cdpc_eco1`` run draws its mutants from the patched RTL. It catches 27 of 30
and 18 of 20 in control logic, the same five survivors as release 1.0, and
none of the draw falls in the clamp. A second draw (seed 2) caught 28 of 30
and 17 of 20. Its survivors lie in unchanged control logic and are listed
below. Coverage of the copy is 100% of lines and 98.7% of branches.

Weaknesses
----------

- The seed 2 draw of release 1.1 left five survivors in control logic that
  release 1.1 does not change. Written as patches, four of them fail the
  register-port testbench (section Mutants and coverage). The fifth, a lane
  flush count that never settles (mutant 96 of the main line's seed 2 draw),
  is seen only by the clock-gating test, which reads the gated clocks inside
  the design. No port shows it.
- The boundary case aims at the rounded values. It does not aim at the exact
  ties at -128.5, -127.5 and +127.5, which the model's own tests cover.
- The patched bench reads its vectors from ``build/eco1/src``, so it runs from
  the project's root only.

- ``scan_out`` is not checked by the bench, since it has no functional
  definition. The scan shift simulation covers the chains.
- Back-to-back writes are used only where they cannot change the outputs,
  because the bench resolves one live write at a time.
- A DELAY switch that never lands in one of the four word phases is printed
  as a note, not a failure, since the specification allows a design that
  always switches in the same phase.
- Low carry bits of the polyphase carry-save registers that never go to 1 in
  any run were not proved constant. In the FIR, bit 3 of the imaginary
  product carry of tap 2 stuck at 0 also passes every run; whether it is
  constant was not checked.
- The bench cannot see the ``test_mode`` bypass of the core-side handshake
  reset. With the bypass removed the ``scan_reset`` run, the only one in
  ``test_mode``, still passes, since the two ``clk`` cycles it adds lie
  inside the port's acknowledge window.
- The clock-gating test reads EN_k from the configuration register, so it
  checks the gates against the register, not against the switch cycle at the
  port, which the bench covers.
- The stale-words proof covers words that the SRAM held at a reset. That
  samples captured before a lane starts read as zero, the specification's
  rule s >= n0, is checked only by the bench.
