Nocera-CDPC verification
========================

The testbench ``cdpc_tb`` is written from the specification and the interface
notes. Release 3.0 is verified with testbench release 2.1, the main line's
locked bench (sections Testbench release 2.1 and Testbench release 3.0).
Release 2.0 was verified with testbench release 2.0.1, which is release 1.1's
bench with the changes listed in section Testbench release 2.0.1. The bench
checks ``dac_valid``, ``dac_i`` and ``dac_q`` in every ``clk`` cycle against
its own implementation of the specification's equations (section Cycle-exact
behaviour), and ``csr_ack`` and ``csr_rdata`` in every ``reg_clk`` cycle. Each
register write is resolved to a single switch cycle, and every output is then
checked against the configuration at that time. The ``vectors`` run also
compares the design with vector files from the reference model, for the
``TAPS`` value that the ID register reports. Any run fails on a DAC code of
-128 (section DAC code range).

The bench runs ``reg_clk`` at its own period, 5.0 ns unless
``+reg_period_ns`` sets another, whatever ``+period_ns`` gives ``clk``.
Sign-off runs it with ``clk`` at 0.833 ns, which the bench rounds to 832 ps.
The bench skews ``reg_clk`` by +0.48% for odd seeds and by -0.56% for even
ones, so it applies 5.024 ns and 4.972 ns, and the ``workload`` run (seed 1)
runs at 5.024 ns. The seed also sets the starting phase of ``reg_clk``.
``clk`` edges fall on even picoseconds and ``reg_clk`` edges on odd ones, so
the two never meet.

Switch cycles
-------------

We take the switch cycle s of a write as the cycle that begins at the third
``clk`` edge after the ``reg_clk`` edge that accepted it, which is what the
two-flop request synchronizer gives (specification, section Register port).
The bench learns the accepting edge from the edge that first saw the request
and from the acknowledge timing of the interface notes. A configuration write
waits until the port is surely idle, four edges after the last ``csr_ack``,
so that the first edge that sees its request accepts it.

Every write whose accepting edge is known must explain the outputs and the
reads with its switch at the due cycle, or the run prints an error and ends
in BENCH FAIL. The due cycle is s for ENABLE and DELAY and s + 1 for TAP
writes, in the bench's own equations:

- ENABLE. All four bits change in cycle s. A lane that goes to 1 starts with
  the sample at the pins in cycle s, and one that goes to 0 outputs zero from
  s + 1.
- DELAY_k. The bench reads D_k(c - 4), as equation 2 does, so the lane select
  switches at s + 4.
- TAP_k_j. In equation 3 the bench reads the taps of cycle c - 3, as in
  release 1.x, while release 2.0's tap copy gives the lane outputs the new
  tap from s + 4 (specification, section Configuration changes while a lane
  runs). The bench therefore places the switch at s + 1. Every vector file
  writes its taps before its samples play, so the vectors are not affected.

Where the acknowledge timing leaves more than one accepting edge, the switch
must lie at the due cycle of one of them. A write that a register reset
abandons, one that waits on a core reset and one whose due cycle falls in a
core reset are still searched anywhere inside their window, from the first
edge that saw the request to ``csr_ack``.

A switch at the due cycle shows only if the outputs differ from those of a
switch one cycle early or late. For each write checked at its due cycle that
changes ENABLE, or a DELAY or tap of a running lane, with no core reset near,
the bench also tries both neighbours. The write counts as told apart when
both fail. The ``live`` run writes every tap of every lane while all four
lanes run, with a value of opposite sign and at least 40 in magnitude on I and
on Q, and it stops and restarts each lane while the other three run. Each of
these writes is repeated, up to eight times, until one is told apart, and the
run fails if none is. Every run prints its counts for each register kind. In
run F5 the eleven runs give:

.. list-table::
   :header-rows: 1

   * - register
     - at the due cycle
     - told apart
     - not told apart
     - without effect at the outputs
     - in the window
   * - ENABLE
     - 128
     - 90
     - 25
     - 13
     - 7
   * - DELAY
     - 165
     - 46
     - 2
     - 117
     - 0
   * - TAP
     - 572
     - 27
     - 27
     - 518
     - 3

No write was resolved among several accepting edges. Most TAP and DELAY
writes go to stopped lanes before they start. A write cannot be told apart
when the samples that meet the change are invalid or zero, or when rounding
or the DAC limits hide it. The ``vectors`` run, whose lanes start on zero
samples, is such a case, and we did not look into each of the others. In the
``live`` run the 16 taps took 19 writes to be told apart, and every stop and
restart was told apart.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - impulse latency on each lane (18 on all four), then 3,000 sustained
       cycles with random data, taps and delays, which give the output rate
       and the activity for power, then 200 cycles of full-scale traffic
   * - ``vectors``
     - the model's workload, extremes, rounding-boundary and code-boundary
       vectors, bit for bit in every cycle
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
       all four word phases, every tap of every lane written while all
       lanes run, and each lane stopped and restarted while the others run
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
   * - ``clip``
     - the clamp status register, its set cycle, clears, resets and reads
       (section Testbench release 2.1)

In ``test_mode`` the bench takes both reset pins as acting in their own
cycle, so the port's reset P(r) is 1 in every ``reg_clk`` cycle in which
``reg_rst_n`` is low, as R is for ``rst_n`` (specification, section Resets).
A request held through such a reset is then accepted at the first edge after
``reg_rst_n`` rises.

Testbench release 2.0.1
-----------------------

Release 2.0 was first run with release 1.1's bench, unchanged. That bench
ran ``reg_clk`` at five ``clk`` periods, 4.14 and 4.184 ns against 832 ps, and
sign-off's bench and power checks left the ``reg_clk`` period open. Testbench
release 2.0.1 changes the following:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``reg_clk`` runs at its own period, 5.0 ns by default and set by
       ``+reg_period_ns``; the skew by seed, the random phase and the even
       and odd picoseconds are kept
     - the interface notes give ``reg_clk`` at 200 MHz, asynchronous to
       ``clk``, and sign-off's power check needs the ``workload`` run at
       5.0 ns or slower
   * - a configuration write waits until four edges after the last
       ``csr_ack`` before it raises its request
     - the port is then idle, so the first edge that sees the request
       accepts it and the switch cycle is known
   * - every write whose accepting edge is known is checked at its due
       cycle, s for ENABLE and DELAY and s + 1 for TAP in the bench's
       equations (section Switch cycles)
     - the old bench accepted a switch anywhere between the edge that first
       saw the request and ``csr_ack``, so lanes that took ENABLE or a tap
       one cycle late passed every run
   * - each such write is also tried one cycle early and late, and the
       counts are printed
     - a switch at the due cycle means little where the outputs cannot tell
       it from its neighbours
   * - the ``live`` run writes all 16 taps on running lanes and stops and
       restarts each lane while the others run, each write repeated until it
       is told apart
     - the old run wrote ten taps at random lanes, so most tap copies were
       never timed on a running lane
   * - the DELAY steps of the ``live`` run wait for the ``reg_clk`` edge whose
       switch falls in the wanted word phase, computed from the clock periods
       and phase
     - one ``reg_clk`` cycle is about six ``clk`` cycles, so stepping the wait
       by one ``reg_clk`` cycle moves the switch by two phases, where five
       moved it by one
   * - the request that reaches the core as R ends is issued one ``reg_clk``
       period, in whole ``clk`` cycles, before its target, and the target is
       stepped through one period and one cycle (seven offsets at 5.0 ns)
     - the old bench issued it five ``clk`` cycles early with six offsets,
       which was one period and one cycle at the old ratio

The other waits of the bench are counted in the clock that the
specification uses for them, so they hold at either ratio. These are the
acknowledge window of 3 to 8 ``reg_clk`` cycles, the acknowledge time-out of
60 ``reg_clk`` cycles, ``reg_rst_n`` pulses of 8 ``reg_clk`` cycles, ``rst_n``
pulses of 32 ``clk`` cycles, the 40 ``clk`` cycles that a write is given to
settle after ``csr_ack`` and the watchdogs. The power-on reset holds
``rst_n`` low for 10 ``reg_clk`` cycles, now 60 ``clk`` cycles, where 32 are
needed. Two register writes still reach the core more than 20 ``clk`` cycles
apart, since the 5 ``reg_clk`` cycles that an access takes at the least are
now about 30 ``clk`` cycles.

Two patches in ``tests/cases`` are the bad cases of the new checks, and both
are registered as sign-off faults of the bench. The runs in the table below
were made once in a Verilator build of each bench outside sign-off:

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - ``cdpc_tb`` 2.0.1
     - release 1.1's bench
   * - ``cdpc_tb_tap_copy_late.patch``
     - the tap copy of TAP_2_1 loaded one cycle late
     - ``live`` fails, each TAP_2_1 write due at s + 1 is explained only at
       s + 2
     - every run passes
   * - ``cdpc_tb_enable_late.patch``
     - the lanes take ENABLE one cycle late
     - ten runs fail, ``vectors`` passes
     - every run passes

The register-port patches of section Register-port testbench were also run
once under this bench, in a Verilator build outside sign-off. The request
synchronizer clocked on the falling edge fails ten runs, the tap copy bypass
three and the inverted reset value of ``busy`` two. The stuck field capture
passes every run.

Sign-off's fault check sees every planted fault fail, fourteen in run F5 and
fifteen in run R4 with the bad case of the mutant 106 proof. The two bench
faults fail the same runs there as in the table above.

Testbench release 2.1
---------------------

Testbench release 2.1 is testbench release 2.0.1 with the clamp status checks.
Release 2.1 ran it on level ``cdpc_eco2``, beside the locked bench of release
2.0.1 on level ``cdpc``, and both are rebuilt from release 2.1's commit
6cfe5df. It is now the main line's locked bench. It computes L and CLIP by
equation 7 beside the other equations, reads ID as 0x4344_02tt, and treats
address 0x02 as a register and 0x03 to 0x07 as unused. Every CLIP read whose
accepting edge is known is checked against CLIP(s - 1) at its switch cycle s,
and a read that waited on the core reset against the cycles after R. Every run
reads CLIP after power-on and at its main steps. Every vector line carries the
model's clamp flag, which the bench compares with its own L on each line
played (4,667 lines, 812 of them limited, in the ``vectors`` run), and it
refuses a line without the flag.

The ``clip`` run (seed 11) drives traffic that stays in range, then each of
the sixteen codes alone past each limit, and rounded sums of exactly -128
and +128 (which set CLIP) and -127 and +127 (which do not). It aligns
bursts so that reads fall at s = c + 1 and s = c + 2, and clearing writes so
that the last limited code falls at s - 3 to s. It writes CLIP with bit 0
low, other registers with bit 0 set, reads all 64 addresses while CLIP is 1,
and enters idle. It asserts ``rst_n`` with CLIP set and with a limited code
in the cycle before R, accesses the port in the first cycle after R,
asserts ``reg_rst_n`` alone in mid-traffic, abandons a clearing write with
it, and asserts both resets in three orders. The run fails if any of these
kinds of check was never made. In its seed 11 run it made 152 CLIP reads,
150 of them at the known switch cycle.

Four planted faults fail the bench, and they were sign-off faults of
``cdpc_eco2`` in release 2.1 and are bench faults of level ``cdpc`` in the
main line: a clearing write that wins over a set and a CLIP that follows
the stages instead of holding (the ``clip`` run, and for the second also
``live`` and ``vectors``), ID version 0x01 (every run), and a stage flop
that misses branch 5 (the ``clip`` run). Nineteen hand-made mutants of the
new logic (each select, stage, clear and decode term) were each caught, the
last after the run's quiet period was made longer than the programmed
delays.

In run E2, sign-off's mutants of the patched RTL reach 27 of 30 and 16 of 20
with ``cdpc_tb`` alone, the survivors being those of release 2.0.1, and its
coverage 100% of lines and 98.8% of branches. In release 2.1 the copy's
model wrote the copy's vector files, and CI checked that every line kept
release 2.0.1's samples and codes and added a clamp flag of 0 or 1. That
check was seen to fail once on a copy with one code changed and once on a
copy with a flag of 2, by hand. The main line's model now writes the twelve
vector files with the clamp flag, and they are the locked files.

Testbench release 3.0
---------------------

Release 3.0 keeps release 2.1's function and every cycle at the ports, so its
bench is release 2.1's, ``tb/cdpc_tb.sv`` with the SRAM model and the twelve
vector files, locked. The bench sees a gate that loses a load or loads in the
wrong cycle, since a register or a tap copy then differs at the ports. A held
word that differs from memory shows at the ports only where the traffic makes
the stale and the due samples differ, so the delay line has a testbench of its
own. Two planted faults of the gates are written for the bench as patches in
``tests/cases``:

.. list-table::
   :header-rows: 1

   * - patch
     - fault
     - is checked by
   * - ``cdpc_tb_config_gate_no_reset.patch``
     - the configuration gates without the core reset term (design review,
       row 26)
     - ``core_reset``, core reset alone in mid-traffic with the registers
       read in the first access after it
   * - ``cdpc_tb_tap_copy_same_cycle.patch``
     - the tap-copy gate opened by the TAP load strobe itself, so the copy
       takes the old tap (design review, row 27)
     - ``live``, TAP writes on running lanes at their due cycle

The gates themselves are checked inside the design by own tests:

.. list-table::
   :header-rows: 1

   * - test
     - what it checks
     - planted faults
   * - held word (``make check-held-word``), a testbench of the delay line
       and its SRAM
     - in every cycle that selects a sample, the macro output equals a
       shadow copy of memory; random DELAY writes at every word phase,
       within a word and across words, delays 0 and 500, lane stops and
       starts, resets
     - no read after a lane restart; a read gate that ignores a DELAY move
       into the next word
   * - lane gates (``make check-lane-gates``), a testbench of the top level
       through its register port
     - a TAP write to a disabled lane, then the enable; ``reg_rst_n`` in
       the cycle after a TAP load, then a read-back; TAP writes at exact
       cycles; core reset alone in mid-traffic; products against the model
     - the faults of design review rows 26 and 27
   * - four-state reset simulation (``make check-four-state``)
     - every configuration register, tap copy and held-word flag is known
       after reset
     - the DELAY gates without the reset term; the tap-copy gate without it

The own clock-gating check covers the new gates beside the lane and bank
gates, their test enable ``scan_en`` included (section Clock gating).
Mutants of the read-gate enable are checked by the held-word testbench, and
the SRAM power after gating by sign-off's power on the sustained window,
with the SRAM clock pins toggling at a quarter of ``clk`` (design review,
rows 28 and 29).

Rounding-boundary vectors
-------------------------

The rounding-boundary vectors put every branch sum on and next to a rounding
boundary, including a negative tie plus each low bit's weight, since a stuck
low bit of a branch sum shows only there. The FIR's tap sum S gets the same
goals with a step of 1: ties of either sign, S within 16 of a tie, and negative
ties plus 32 and 64. In release 2.0 the FIR adds the fraction byte of S in the
tap-sum stage, and the last stage adds only the bits above it and picks the
rounding by the sign. Ties of either sign and the sums next to them exercise
that choice.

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

DAC code range
--------------

Every DAC code must lie in -127 to +127 (specification, section Polyphase
filter). The reference of the bench and the model clamp to that range. Apart
from the reference, the bench checks every DAC sample of every run for 8'h80,
so a -128 fails in whichever run it shows. Two parts of the stimulus take the
branch sums past both limits:

- The ``workload`` run ends with 200 cycles of full-scale traffic (all delays
  0, corner taps, random samples on every cycle), which must reach both -127
  and +127. The release 1.0 workload never rounds to -128, so without this
  segment the check would not act there. In sign-off's ``workload`` run
  (seed 1) the window holds 256 DAC samples at -127 and 250 at +127.
- The code-boundary vectors close the ``vectors`` run at every ``TAPS``. Held
  samples take each branch's sum to values that round to -129, -128, -127,
  +127 and +128, on I and Q. The generator needs each value at least twice on
  every branch and part, and stops with an error if it cannot reach one.

The code-boundary files reach each value as follows, by the counts that the
generator prints:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cycles
     - times each value is reached, per branch and part
   * - 2
     - 516
     - 4 to 13
   * - 3
     - 584
     - 5 to 15
   * - 4
     - 680
     - 7 to 21

When the check was added in release 1.1, the ``workload``, ``vectors`` and
``extremes`` runs failed with the -128 message on release 1.0's RTL, and so
did four clamp faults written by hand (the -128 term left out, the limit's
bit 0 at 0, a compare with 8'h81, and the two conditions joined by AND).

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

The bad cases in ``tests/cases`` are surviving mutants written as patches
(section Mutants and coverage):

.. list-table::
   :header-rows: 1

   * - mutant
     - patch
     - fails on
   * - 7
     - the lane 0 gate's test enable tied high
     - ``test_enable``
   * - 10
     - bit 1 of the lane 1 flush counter stuck at 1 in its decrement
     - ``flush``
   * - 92
     - the lane 1 gate enable taking its lane enable as 1
     - ``lane_enable``
   * - 103
     - the lane 2 flush counter decrementing past zero
     - ``flush``
   * - 110
     - every lane gate enable taking ``enable[k] | reset`` as 1
     - ``lane_enable``
   * - 96 (seed 2)
     - bit 3 of the lane 1 flush count inverted while the lane is disabled
     - ``flush``

``make check-clock-gating-cases`` runs the first four, and all six are
registered as sign-off faults. One run takes about 15 s. Release 3.0's
gates of the SRAM ports, the configuration registers and the tap copies are
covered by the same check (section Testbench release 3.0).

Stale SRAM words
~~~~~~~~~~~~~~~~

``make check-stale-words`` proves with SymbiYosys (smtbmc with z3,
k-induction of depth 6) on ``cdpc_delay_line`` and its SRAM model, for every
sequence of enables, resets, delays and samples after a reset, that the lane
select never passes a read of a word that the SRAM held at that reset. The
proof watches one word at an arbitrary address and carries the invariant that
every word younger than the fill count was written since the reset. Its bad
case, a fill counter that the reset does not clear, fails.

Own checks and open items
-------------------------

``make check-standard-cell-power`` holds the standard cells at full load to
the release target of 37.0 mW. It judges the figure that ``make
check-idle-power`` measures on the workload window (``workload_mw`` of that
check's RESULT line), which the idle-power check also writes to a file of
its own, and it fails when the figure is over the target, missing, not
understood or taken from estimated parasitics. ``make
check-standard-cell-power-cases`` runs its bad cases: run R6's 38.390 mW, no
figure file, a RESULT line in place of the figure and an estimated figure.

``make check-recovery-floors`` holds the threshold and size recovery to the
slack that timing repair left after routing. It reads the worst setup slack
at SS and the worst hold slack at FF and SS from the ECO stage's report and
from the size-recovery stage's report, each routed and extracted, and fails
where the second lies more than 0.05 ps under the first, the recovery
stages' own floor. Setup at FF is not in the reports and is not judged. Its
bad case is a report pair that loses 2.8 ps of setup at SS.

``make check-sram-derates`` times every macro of the placed block at SS in
``func`` and ``shift``, once with the constraints' derates and once without,
and fails unless each setup and hold check at a macro input is 1.15 times
the view's and each clock-to-output delay 1.15 times (late) and 0.85 times
(early) the view's, the 5% OCV and the 10% of a typical-only view. It runs
in CI on the placed database and among the own checks on the routed one.
Its bad cases are the constraints with the check derates left out and with
the hold check taking the early delay factor of 0.85.

The floorplan check in CI holds the flow's settings and the placed block to
the specification's floorplan, written into the check: utilization, the
core 1.4 times taller than wide within 0.005 (the core snaps to whole sites
and rows; the die, the core with one margin on every side, within 0.01),
the SRAM places, orientations, 0.5 um halos and 15 um channels, the pin
edges (``sc_*`` west, ``dac_*`` east, the register port, clocks, resets and
test pins north), the west pins above the SRAM's obstructions, the chains and
the layers. Pin layers within those bounds and the spare-cell grids are held
to the settings, and the settings' spare grids to the specification's. Its
bad cases edit the settings (DAC pins north, a ratio of 1.2, the SRAMs of a
pair swapped, an unplanned spare column) or the placed block in memory (DAC
pins on the north edge, the core cut to 1.2:1, a flush SRAM turned to R0).

A target that is not met yet stands in ``tb/pending`` under a key without a
colon, so sign-off does not judge it. When an own check fails and its row
stands there, ``make own-checks`` prints it as OPEN with the row's reason,
and the target does not fail, as sign-off passes its open items with
SIGNOFF OPEN. The row must match the key exactly at the start of its line,
and it holds open only the item that the own checks' makefile names for it
(``full_load`` of the standard-cell power check under
``standard_cells_full_load_mw``), so a check that cannot run still fails. A
row whose check passes fails the target with a warning until it is removed.

Mutants and coverage
--------------------

In run F5, the sign-off of release 2.0.1 in the working checkout, on the
release 2.0 RTL (``TAPS`` = 4) with testbench release 2.0.1, all eleven runs
of ``cdpc_tb`` pass, with ``reg_clk`` at 4.972 and 5.024 ns. The benches
reach 100% of lines (260 of 260) and 98.8% of branches (80 of 81), and
``cdpc_tb`` alone reaches the same. The branch not taken is the ``else`` of
``remaining > 2`` in a constant function of ``cdpc_fir``. The eleven runs take
0.49 s of simulation in run F5. Two draws of mutants give:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - default
     - 27 of 30, 1 proved equivalent
     - 16 of 20, 1 proved equivalent
     - 5, 7, 10, 92, 103, 106, 110
   * - seed 2
     - 30 of 30
     - 19 of 20
     - 96

The default draw is that of run F5, and the seed 2 draw was made with
release 1.1's bench and not repeated. The counts include the register-port
testbench. At a release only ``cdpc_tb`` counts. The default draw is then the
same, by the notes of run F5, and the seed 2 draw gave 29 of 30 and 17
of 20 with release 1.1's bench.

Release 1.0 (run R1) left five survivors, and they survive here as 5, 7, 10,
92 and 103 of the default draw. No test at the ports sees these five or the
two that release 2.0 adds, so each has its own answer:

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - 5, ``position`` reset value, bit 7 inverted (lane 3 delay line)
     - equivalent at the ports, by the argument below; not proved as a whole
   * - 7, ``test_enable`` stuck at 1 at the lane 0 gate
     - clock-gating test, item ``test_enable``
   * - 10, bit 1 of the lane 1 flush counter stuck at 1 in its decrement
     - clock-gating test, item ``flush``
   * - 92, the lane 1 enable stuck at 1 in the gate enable
     - clock-gating test, item ``lane_enable``
   * - 103, the lane 2 flush condition stuck at 1
     - clock-gating test, item ``flush``
   * - 106, the reset stuck at 0 in ``running = enable & ~reset`` of the lane
       3 delay line
     - equivalent at the lane output, proved by ``make check-reset-mutant``
       under the reset rules below
   * - 110, ``enable[k] | reset`` stuck at 1 in the lane 0 gate enable, so
       the lane 0 clock never stops
     - clock-gating test, item ``lane_enable``

Release 3.0's RTL was drawn again in runs F6a and R6, the default draw with
``cdpc_tb`` alone. It reaches 100% of lines (280 of 280) and 98.8% of
branches (83 of 84, the same constant function's ``else``), and catches 28 of
30 mutants of all modules (one proved equivalent) and 16 of 20 of the control
logic (two proved equivalent, one set aside). The six survivors are the
release 2.0 ones under new numbers and the held-word flag:

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - 6, ``position`` reset value, bit 7 inverted (lane 3 delay line)
     - equivalent at the delay-line output, proved by
       ``make check-position-mutant`` (smtbmc z3, k-induction) while DELAY
       stays at 500 or less
   * - 11, bit 1 of the lane 1 flush counter stuck at 1 in its decrement
     - clock-gating test, item ``flush``
   * - 92, the lane 1 gate enable stuck at 1
     - clock-gating test, item ``lane_enable``
   * - 103, the lane 2 flush condition stuck at 1
     - clock-gating test, item ``flush``
   * - 106, ``held_valid`` stuck at 1 (lane delay line)
     - clock-gating test, item ``sram_read`` (fault
       ``clock_gating_held_valid.patch``), and the held-word testbench's
       ``first_read``. The flag changes no output: the macro is written only
       on the lane's own clock, so the held word stays right through a stop,
       and only the read schedule shows the fault
   * - 107, the reset stuck at 0 in ``running = enable & ~reset`` of the lane
       3 delay line
     - equivalent at the lane output, proved by ``make check-reset-mutant``,
       whose harness now holds the read word between reads

The ``position`` mutant resets the counter to 128 instead of 0. Both designs
count the same lane clock edges and reset at the same edges, so after the
first reset the mutant's position is always the original's plus 128, modulo
512. The counter is used only for the word phase (bits 1:0, unchanged), the
write address (bits 8:2) and the read index, which is the position less the
delay. Both addresses therefore move by 32 words, and the mutant behaves
as the original would with SRAM word w held in word w + 32. It can differ
at the ports only if the outputs depend on what the SRAM held at the first
reset.

We prove that the delay line's outputs are the same with and without the
mutant. That is enough for the lane, because the mutant lies inside the
delay line, the rest of the lane takes nothing from it but ``delayed_i`` and
``delayed_q``, and the delay line's inputs come from the same logic in both
lanes. ``make check-position-mutant`` builds the mutant copy from the RTL by
changing that one line (``9'd0`` to ``9'd128``) and runs SymbiYosys on a
miter of two ``cdpc_delay_line`` instances with ``test_enable`` low. Both
copies start from the same state, SRAM contents included, which is otherwise
arbitrary and so covers power-up. Every input is free except DELAY, which is
at most 500 from the lane's first reset edge on. The configuration clears
DELAY at that edge, since its gate is open in reset (clock-gating test, item
``reset_open``), and clamps every write to 500. The rule is needed. At a
delay of 508 the held word can be one read at the edge that writes it, so
each lane select passes a word held at the reset, and a BMC run by hand
without the rule finds the outputs different at step 8.

The SRAMs are modelled as in the stale-words proof, by one watched word at an
arbitrary address w of the original and at w + 32 in the mutant. Their
contents are tracked from the first reset edge on, and every other read
returns a free word, a different one in each copy. Before that edge both
copies read the same free word, since they hold the same words and read the
same address. The property is that the outputs are equal in every cycle,
except where the original's output came from a word other than w. Since w
is arbitrary, every cycle is covered. A word that the SRAM held at the first
reset reads as free in each copy, so the proof also shows that no such word
reaches either output.

.. list-table::
   :header-rows: 1

   * - task
     - engine and depth
     - result
   * - ``outputs``
     - smtbmc z3, BMC of 8 steps from any equal states, outputs alone
     - outputs equal through the first 7 edges
   * - ``proof``
     - smtbmc z3, k-induction of depth 2
     - outputs equal in every cycle, with 17 invariants that carry the offset
       of 128, the first two edges after the reset, the stale-words
       invariants of each copy and equal reads of the watched word
   * - ``cover``
     - smtbmc z3, cover of 16 steps
     - the watched word passes the lane select after the first reset (step
       8), so the property is not met vacuously

All three pass. In the run for this section ``make check-position-mutant``
took 6 s (``outputs`` 4 s, ``proof`` 1 s, ``cover`` 1 s). Its bad case is the
stale-words bad case, a fill counter that the reset does not clear, applied to
both copies. A reset at power-up with ENABLE high then lets each lane select
pass a word that its SRAM held at the reset, word w in the original and w + 32
in the mutant. ``outputs`` fails at step 4, as
``make check-position-mutant-cases`` shows. Two more inputs were run by hand
and not kept. An induction of depth 1 is undecided and the check fails. The
reset value 2 (bit 1 inverted) fails ``proof`` on ``offset``, because its
words are not a rotation of the original's. That value is not a true
difference, as far as we can tell: it passes ``outputs``, and three random
simulations of 200,000 cycles against the original, run by hand, showed none.
We did not prove it either way.

Mutant 106 turns ``running`` into ENABLE, so it differs from the original
only in a cycle with both R and ENABLE high. The configuration clears ENABLE
at the first edge of a core reset, which makes that the first cycle of a
reset. There the mutant's fill count steps instead of clearing, and its lane
select can pass a sample where the original passes zero. The stray sample
then runs through the transport register and the FIR behind zeros, while the
FIR holds the lane output at zero for the whole reset.

We prove that lane 3's output is the same with and without the mutant. The
lane output is the cut, because the bank takes lane 3 only through
``out_i`` and ``out_q`` and nothing else reads the lane, so equal lane outputs
in every cycle give equal ports. ``make check-reset-mutant`` builds the
mutant copy from the RTL by changing that one line (``~reset`` to ``~1'b0``)
and runs SymbiYosys on a miter of two ``cdpc_lane`` instances, original and
mutant, at ``TAPS`` = 4. Both copies get the same inputs and start from the
same state, which is otherwise arbitrary and so covers power-up. Every input
is free except for these rules:

- Every core reset lasts at least 31 lane edges. ``rst_n`` must stay low for
  32 ``clk`` cycles (specification, section Resets), and the synchronizer
  keeps that length less the one edge that metastability can take at an
  asynchronous assertion or release. The
  lane gate is open throughout a reset (clock-gating test, item
  ``reset_open``), so the lane sees every edge of it and the miter can count
  in lane edges. Outside a reset a closed gate only removes edges, which both
  copies lose together.
- ENABLE is low from the second edge of a reset on, by the configuration's
  synchronous reset. ENABLE is free at the first edge and after the reset.
- The SRAM read data is free in every cycle and the same in both copies. The
  mutant changes neither the write enable, the write address, the write data
  nor the read address, so both copies hold the same words and read the same
  one. The proof asserts that these ports agree in every cycle.

A single k-induction over the whole miter did not finish in 10 minutes.
The induction must then show two copies of the FIR's carry-save trees equal
under a condition, which z3 does not manage in that time. We therefore
split it in three tasks. The first two start from states that are equal
outright, so z3 substitutes one copy for the other, and the third takes
their results as assumptions and never compares the trees itself.

.. list-table::
   :header-rows: 1

   * - task
     - engine and depth
     - result
   * - ``step``
     - smtbmc z3, BMC of 2 steps from any equal states
     - one edge without R and ENABLE both high keeps every register of the
       two lanes equal
   * - ``window``
     - smtbmc z3, BMC of 9 steps from any equal states at the first edge of
       a reset
     - outputs and SRAM ports equal in every cycle up to the eighth edge of
       the reset, and every register equal again after it (``TAPS`` + 4
       edges)
   * - ``proof``
     - smtbmc z3, k-induction of depth 4
     - for a run of any length under the rules above, with the two results
       taken as assumptions, outputs and SRAM ports equal in every cycle and
       every register equal except between the first and the eighth edge of
       each reset

All three pass. In the run for this section ``make check-reset-mutant`` took
35 s on a shared machine (``step`` 5 s, ``window`` 18 s, ``proof`` 12 s). Its
bad case, a patch in ``tests/cases``, lets the FIR's lane output follow the
tap sum in reset. ``window`` then fails on ``outputs`` at step 5, the edge at
which the stray sample reaches the lane output, as
``make check-reset-mutant-cases`` shows. The patch is registered as a
sign-off fault. Two more bad inputs were run by hand and not kept: a minimum
reset of one edge fails ``proof`` on ``state`` at step 2, and a compared
state without the fill count fails ``step``. A window of 7 edges, also run
by hand, fails ``window`` on ``state``, so 8 is the flush depth and 31 leaves
23 edges of margin.

The patch for mutant 110 ties the term high on every lane, where the mutant
changes lane 0 alone. The clock-gating test reports each lane on its own, and
lane 0 fails ``lane_enable`` with "lane 0 passed an edge while disabled past
16 cycles".

Register-port testbench
~~~~~~~~~~~~~~~~~~~~~~~

Before this bench existed, the seed 2 draw left survivors in the register
port and the clock control. The register-port ones show only in the exact
timing of an access, that is, the cycle in which it switches and the edge at
which the port accepts it and captures its fields. Release 1.1's ``cdpc_tb``
resolved each switch anywhere inside its window and holds the fields until
``csr_ack``, so it could not see them. The same held for the cycle in which a
TAP write reaches the lane outputs, which the tap copy of release 2.0 moved
from s + 3 to s + 4. Testbench release 2.0.1 checks the switch cycles
(section Switch cycles) but still holds the fields. We answer these with a
second testbench of ``cdpc``, ``register_port_tb``. It runs ``reg_clk`` at its specified 5.0 ns,
asynchronous to ``clk`` at 0.832 ns, so the phase between the clocks moves by
8 ps in every ``reg_clk`` cycle and passes through every alignment about 13
times in a run. It drives and reads the ports only. Sign-off's coverage and
mutant checks run it beside ``cdpc_tb`` with seeds 1 and 2, which set the
starting phase, and ``make check-register-port`` builds and runs it alone
under Verilator. A run covers about 1,400 ``reg_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - item
     - checks
   * - ``switch_cycle``
     - each lane, started alone on a constant full-scale sample, gives its
       first nonzero DAC sample 18 cycles after the switch and its last one
       10 cycles after the disable
   * - ``tap_switch``
     - lane 0, started alone on a constant sample of 127 at zero delay, has
       TAP_0_0 written from 127 to -128 + j64; every DAC sample from the
       lane's start to s + 24 matches the bench's reference, in which the
       lane outputs take the new tap from s + 4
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
``cdpc_tb`` takes the same switch cycle since testbench release 2.0.1.

For ``tap_switch`` the bench computes every expected DAC sample from the
equations of the specification (section Cycle-exact behaviour) for lane 0
alone. Lane 0 sits in IDFT bin -2, so its IDFT output is 512 (-j)^p z and the
twiddle constant is not needed. The bench holds the 32 prototype coefficients.
With z going from 63 to -64 + j32 the DAC samples change in each of the cycles
s + 11 to s + 14, so a switch one cycle early or late fails. The item also
fails if the old and new taps would give the same DAC samples. On a FIR that
multiplies by the configuration's taps instead of its tap copy, the timing of
release 1.x, the first wrong cycle is s + 10, and four cycles are wrong. A tap
copy of two stages, a patch that was run once and not kept, fails first at s +
11.

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - the second flop of the request synchronizer clocked on the falling
       edge (seed 2, mutant 13)
     - ``switch_cycle``: every switch comes one cycle early; ``tap_switch``
       also fails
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

Each of the five is written as a patch in ``tests/cases``, as is the tap copy
bypass. ``make check-register-port-cases`` shows the bench failing on the four
register-port patches and on the bypass at the items above, and the unpatched
RTL passes ``make check-register-port`` (seeds 1 and 2). The flush patch fails
the clock-gating test at ``flush``. All of them are registered as sign-off
faults, as are the clock-gating and stale-words bad cases, the two bench
faults (section Testbench release 2.0.1) and the bad case of the mutant 106
proof. Sign-off's fault check in run R4, the release run, saw each of the
fifteen fail with its own line.

Weaknesses
----------

- Mutant 106 survives every test and sign-off still counts it as a
  survivor. Its proof (section Mutants and coverage) covers lane 3's output
  at ``TAPS`` = 4 and uses a mutant copy made by changing the RTL line, not
  sign-off's own mutant. A core reset shorter than 31 edges is outside its
  rules, as is any pulse that the reset synchronizer's power-up state could
  give before ``rst_n`` is first asserted.
- Mutant 96 of the seed 2 draw, a lane flush count that never settles, is
  seen only by the clock-gating test, which reads the gated clocks inside
  the design. No port shows it.
- ``cdpc_tb`` checks a switch at its due cycle only where it knows the
  accepting edge and no core reset intervenes. A write that a register reset
  abandons, one that waits on a core reset and one whose due cycle falls in a
  core reset are still searched inside their whole window (7 ENABLE and 3
  TAP writes in run F5).
- A switch that the outputs cannot tell from one a cycle early or late is
  counted, not failed, except for the taps, stops and restarts of the
  ``live`` run. In run F5 that left 25 ENABLE, 2 DELAY and 27 TAP
  writes.
- Each tap copy is timed on a running lane in the ``live`` run only, on
  random samples. The register-port testbench still times tap 0 of lane 0
  alone, on a constant sample.
- The bench takes a held request to be accepted no earlier than 7 edges
  after the previous accepting edge, the usual case of the specification
  (section Register port), which allows 5. A port that accepts a held
  request that early would fail the bench while meeting the specification.
- Sign-off runs the bench with ``reg_clk`` at 5.0 ns and seeds 1 to 10 only.
  Outside sign-off, all eleven runs were made once with seeds 11 to 30 at
  ``reg_clk`` periods of 4.16, 5.0, 5.5, 6.1 and 7.3 ns, and every run
  passed.
- The code-boundary vectors aim at the rounded values. They do not aim at
  the exact ties at -128.5, -127.5 and +127.5, which the model's own tests
  cover.
- The bench reads its vectors from ``tests/cases`` by a relative path, so it
  runs from the project's root only.
- The spare cells are placed by the floorplan stage and are not in the RTL,
  so no bench and no mutant reaches them. Their own check
  (``make check-spare-cells``) reads the routed database for each group's
  cells, fixed placement, tied inputs, open outputs, area share and spread.
- ``scan_out`` is not checked by the bench, since it has no functional
  definition. The scan shift simulation covers the chains.
- Back-to-back writes are used only where they cannot change the outputs,
  because the bench resolves one live write at a time.
- A DELAY switch that never lands in one of the four word phases is printed
  as a note, not a failure, since the specification allows a design that
  always switches in the same phase.
- Low carry bits of the polyphase carry-save registers that never go to 1 in
  any run were not proved constant. In the FIR, bit 3 of the imaginary
  product carry of tap 2 stuck at 0 also passed every run on the release 1.0
  RTL. Whether it is constant was not checked.
- The bench cannot see the ``test_mode`` bypass of the core-side handshake
  reset. On the release 1.0 RTL, with the bypass removed, the ``scan_reset``
  run (the only one in ``test_mode``) still passed, since the two ``clk``
  cycles it adds lie inside the port's acknowledge window.
- The clock-gating test reads EN_k from the configuration register, so it
  checks the gates against the register, not against the switch cycle at the
  port, which the bench covers.
- Release 2.1's stage flops have no reset. After a scan shift they can hold
  scan data and set CLIP until the core reset has flushed the bank, which the
  specification requires after a shift. The bench always applies both
  resets after a shift, so a stage flop that kept scan data through the
  reset would not be seen there.
- The stale-words proof covers words that the SRAM held at a reset. That
  samples captured before a lane starts read as zero, the specification's
  rule s >= n0, is checked only by the bench.
- The held-word invariant (specification, section SRAM ports) is checked by
  simulation in the held-word testbench, on random DELAY writes, and is not
  proved.
- The locked bench cannot see a clock gate that opens more often than it
  needs to. Only the power figures show it.
