Nocera-CDPC specification
=========================

Nocera-CDPC pre-compensates chromatic dispersion for one polarization of a
coherent transmitter. It takes four digital subcarriers at one complex sample
per cycle each, delays each subcarrier by its own group delay, trims residual
phase with a short complex FIR, and combines the four into eight complex DAC
samples per cycle with a 2x-oversampled synthesis bank. The chip carries two
copies of the block, one for X and one for Y.

The block is hardened flat in ASAP7 as the level ``cdpc``. It runs at 1.2 GHz
at the SS corner (0.63 V, 100 C), holds about 50,000 placed cells and four
``fakeregfile_128x64`` SRAM macros. The statement of work sets the targets;
this document turns them into rules that the model, the RTL and the testbench
follow bit for bit. Ports and registers are tabled in the interface notes
(Nocera-CDPC interface, sections Ports and Registers).

Normal operation
----------------

Software writes the delays, the taps and then the subcarrier enables. From the
cycle in which ENABLE first holds its bit the lane accepts the samples at
``sc_*``, and the first
nonzero output of that lane reaches ``dac_*`` 18 cycles later (plus the
programmed delay). The pipeline advances every cycle. There is no stall and
no back-pressure. When ``sc_valid`` is low the samples of that cycle are taken
as zero, so a delay in samples is always a delay in cycles. ``dac_valid`` is
``sc_valid`` delayed by 18 cycles.

Data path
---------

Each subcarrier k (0 to 3) has its own lane: input register, delay line with
its SRAM, and FIR. The four lanes feed one synthesis bank (pair sums, 8-point
IDFT, 8-branch polyphase filter), and the bank drives the output registers.

Word widths and arithmetic
~~~~~~~~~~~~~~~~~~~~~~~~~~

All values are two's complement integers. No intermediate value wraps: the
widths below are wide enough for every input and coefficient.

.. list-table::
   :header-rows: 1

   * - value
     - definition
     - width
   * - x
     - input sample, I and Q
     - 8
   * - h
     - FIR tap, I and Q
     - 8
   * - product
     - h x, complex: real hI xI - hQ xQ, imaginary hI xQ + hQ xI
     - 17
   * - S
     - sum of ``TAPS`` products
     - 18 (``TAPS`` 2 or 3), 19 (``TAPS`` 4)
   * - z
     - FIR output, rounded from S by 8 bits, saturated
     - 10
   * - A, B, C, D
     - pair sums z1 + z2, z2 - z1, z0 + z3, z3 - z0
     - 11
   * - V
     - IDFT output, scaled by 512
     - 22
   * - y
     - polyphase branch sum
     - 31 (magnitude of y at most 766,430,160)
   * - o
     - DAC code, rounded from y by 19 bits, saturated to -127 to +127
     - 8

Rounding is to nearest with ties away from zero. Removing n bits from a value
v is

    round(v, n) = floor((v + 2^(n-1) - s) / 2^n), with s = 1 when v < 0, else 0

so that -2.5 becomes -3 and 2.5 becomes 3. Saturation clamps to the range of
the result width, except for the DAC code, whose range is symmetric (see
Polyphase filter).

The real part of one complex product lies within -32,640 to +32,640, but the
imaginary part reaches +32,768 when both operands are -128 - j128, so products
are 17 bits. At ``TAPS`` = 4 the imaginary sum reaches 131,072 and rounds to
+512, which is the one FIR value that saturates (to +511). At ``TAPS`` of 3 or less the
FIR saturation never acts.

FIR
~~~

Lane k computes, on its delay-line output u,

    z_k = sat10(round(sum over j < TAPS of h_kj u_k[-j], 8))

where u_k[-j] is the delay-line output j cycles earlier and h_kj is the
register TAP_k_j. Tap 0 multiplies the newest sample.

IDFT
~~~~

Subcarriers 0 to 3 occupy IDFT bins -2, -1, +1 and +2. Bins 0, 3, 4 and 5 are
empty, which keeps DC clear and leaves a guard band at Nyquist. The IDFT has
no 1/8 factor, and its output is scaled by 512 so that the twiddle 1/sqrt(2)
becomes the 10-bit constant 362 (362/512 = 0.70703). With the pair sums

    A = z1 + z2,  B = z2 - z1,  C = z0 + z3,  D = z3 - z0

the eight outputs are

.. list-table::
   :header-rows: 1

   * - p
     - V_p
   * - 0
     - 512 (C + A)
   * - 1
     - 512 jD + 362 (A + jB)
   * - 2
     - 512 (-C + jB)
   * - 3
     - -512 jD + 362 (-A + jB)
   * - 4
     - 512 (C - A)
   * - 5
     - 512 jD - 362 (A + jB)
   * - 6
     - 512 (-C - jB)
   * - 7
     - -512 jD + 362 (A - jB)

Here j multiplies a complex value as j (a + jb) = -b + ja. These are exactly
the sums of z_k times 512 e^(j 2 pi b_k p / 8) with 1/sqrt(2) replaced by
362/512. Bins +-2 need only sign changes and swaps. Bins +-1 need the constant
at odd outputs, applied once per cycle to A + jB (shared by outputs 1 and 5)
and to A - jB (outputs 3 and 7). Every V_p fits 22 bits: the odd outputs reach 512 x 1,024 + 362 x
2,048 = 1,265,664.

Polyphase filter
~~~~~~~~~~~~~~~~

Output sample p of cycle t is

    y_p[t] = g[p] V_p[t] + g[p+8] V_p[t-1] + g[p+16] V_p[t-2] + g[p+24] V_p[t-3]

so each output draws on the current IDFT output and three cycles of history,
and each branch uses only its own IDFT output. Even IDFT outputs are multiples
of 512 and odd ones multiples of 2, which sets the resolution of y on each
branch. The DAC code is

    o_p = sat127(round(y_p, 19))

where sat127 clamps to -127 to +127. The symmetric range came with release
1.1 (see Releases). A branch sum that rounds to -128 or below
gives -127 (8'h81), and +127 stays the positive limit, so the code -128
(8'h80) never appears. A later stage can then negate any code without
overflow, and the DAC's range stays centred on mid-scale.

The 32 coefficients g[0..31] are a windowed-sinc low-pass prototype with its
cutoff at half the bin spacing (1/16 of the output rate), a Kaiser window of
beta 5.0, centred at 15.5 and scaled by 512:

    g[n] = round(512 sinc((n - 15.5) / 8) kaiser(32, 5.0)[n])

with sinc(x) = sin(pi x) / (pi x) and
kaiser(32, beta)[n] = I0(beta sqrt(1 - ((n - 15.5) / 15.5)^2)) / I0(beta). Rounding here is the usual
round-to-nearest of the design script ``model/coefficients.py``, which prints
the table. The table is the binding value:

.. list-table::
   :header-rows: 1

   * - n
     - 0 to 7
     - 8 to 15
     - 16 to 23
     - 24 to 31
   * - g[n]
     - -1, -4, -9, -18, -27, -33, -30, -15
     - 20, 74, 148, 235, 326, 409, 473, 508
     - 508, 473, 409, 326, 235, 148, 74, 20
     - -15, -30, -33, -27, -18, -9, -4, -1

Each branch's four coefficients sum to 512 to 516, so a branch has a DC gain
of about 512, and the output scaling works out as follows. One subcarrier with
tap 0 at 127 and a full-scale input gives a FIR output near 63, an IDFT output
of 63 x 512 and a branch sum near 63 x 2^18, so the DAC sees about 31. Four
subcarriers at full scale then peak near the top of the 8-bit code range
without clipping on average. The stop band is 58 dB down from 2.5 bins on, a bin being 1/8 of the output
rate.

Timing of the pipeline
----------------------

Cycle c is the clock period that begins at rising edge c of ``clk``. A register
"in cycle c" holds what it loaded at edge c. The configuration registers are
written by the core side of the register port; EN_k(c), D_k(c) and H_kj(c) are
their contents in cycle c. R(c) is 1 while the core is in reset (the
synchronized ``rst_n``, see Resets).

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - sample of pin cycle n is here in cycle (D = 0)
   * - input capture: samples and ``sc_valid``
     - 1
     - n + 1
   * - delay line: gather, SRAM write, SRAM read, lane select
     - 6
     - n + 7
   * - lane to FIR transport
     - 1
     - n + 8
   * - FIR: products (carry save) from the lane's tap copy, tap sum (carry
       save), carry-propagate add with rounding and saturation (lane output z)
     - 3
     - n + 11
   * - pair sums A, B, C, D
     - 1
     - n + 12
   * - IDFT: rotations in carry-save, output sums
     - 2
     - n + 14
   * - IDFT to branch transport
     - 1
     - n + 15
   * - polyphase: products, branch sum
     - 2
     - n + 17
   * - output: rounding, saturation, output register
     - 1
     - n + 18

The latency from the input pins to the first output that an impulse reaches
is 18 cycles at zero programmed delay, the same on all four lanes by
construction. The limit is 20. The two transport registers carry the long
wires from the SRAM channel to the FIRs and from the IDFT to the east branches.

Two further registers shorten paths for the 833 ps period, and neither adds
a stage for the samples:

- Each lane captures ``sc_valid`` in a flop of its own beside its sample
  flops, and zeroes an invalid sample after the capture, on its way to the
  delay line. The pin then drives one flop per lane instead of 16
  multiplexers, and no cycle at the ports changes.
- Each FIR reads a registered copy of its lane's taps (the tap copy),
  because the configuration registers sit at the north edge. The copy loads
  on the lane clock in the cycle after a TAP load (section Configuration
  registers and tap copies). A TAP write therefore reaches the products one
  cycle later than in release 1.x.

Cycle-exact behaviour
~~~~~~~~~~~~~~~~~~~~~

The reference model implements these equations, except for the timing of a
TAP write (see Verification). x_k(c) is the sample of lane k at the pins in
cycle c, or zero if ``sc_valid`` is low in c.

1. Lane start. n0_k(c) is the first cycle of the run of cycles with EN_k = 1
   and R = 0 that contains cycle c - 1.
2. Delay-line output, in cycle c:
   u_k(c) = x_k(s) if EN_k(c-1) = 1, R(c-1) = 0 and s >= n0_k, else 0,
   where s = c - 7 - D_k(c-4).
3. Lane output, in cycle c:
   z_k(c) = sat10(round(sum over j < TAPS of H_kj(c-4) u_k(c-4-j), 8)) if
   EN_k(c-1) = 1 and R(c-1) = 0, else 0.
4. IDFT output, in cycle c: V_p(c) is the IDFT of z(c-3).
5. DAC sample p, in cycle c:
   o_p(c) = 0 if R(c-1) = 1, else
   sat127(round(sum over m < 4 of g[p+8m] V_p(c-4-m), 19)).
6. ``dac_valid`` in cycle c is ``sc_valid`` of cycle c - 18, and 0 if R was 1
   in any of the cycles c - 18 to c - 1.

7. Clamp status. L(c) is 1 when any of the sixteen values
   that sat127 receives in equation 5 for cycle c, before the reset term, lies
   outside -127 to +127 (the rounded value -128 included). Then
   CLIP(c+1) = 0 if R(c) = 1, else 1 if L(c) = 1, else 0 if a write of CLIP
   with bit 0 set has its switch cycle at c + 1, else CLIP(c).

The samples that precede a lane's start therefore read as zero, so a lane
behaves as if its history were zero, whatever the SRAM holds. Every register
in the lanes and the bank that these equations do not force to zero is
flushed to the value zero instead (see Clock gating), and the model treats it
as such. A register in carry-save form then holds a pair whose sum is zero.

Delay line
----------

Each lane has one ``fakeregfile_128x64`` behind the wrapper ``cdpc_sram``. A
word holds four 16-bit samples (Q in bits 15:8 and I in bits 7:0 of each
sample, sample i of the word in bits 16i+15:16i), so 128 words hold 512
samples.

Writes are gathered. Three samples wait in a gather register and the fourth
comes from the input register, so one whole word is written every fourth
cycle, and the write port is clocked only then. Counting the lane's clock
edges since reset, the sample at lane count 4w + i (i = 0 to 3) goes to word w
mod 128, in position i, and word w is written at the edge that ends lane count
4w + 4. While the lane runs its count advances with the pin cycle, so the
schedule below holds in pin cycles.

The read address is, in every cycle, the word that holds the sample due at
the lane select in the next cycle, and a 4:1 lane select picks the sample
from the macro output. Sample 4w + i is due at the read address in cycle
4w + 5 + i + D and reaches the lane select register in cycle 4w + 7 + i + D.
The rule has no phase state, so a change of DELAY gives a clean jump from one
cycle to the next. The read address and the lane select come from one
registered copy of DELAY, loaded every cycle. The read port is clocked only
when the due word changes, so at a fixed delay word w is read once, at the
edge that ends cycle 4w + 5 + D, and the macro output holds it for its four
samples (section SRAM ports).

Collision margin. Word w is read at the edge after cycle 4w + 5 + D, after
its write at the edge after 4w + 4, and it is last due at the read address
in cycle 4w + 8 + D. Its slot is written again, by word w + 128, at the edge
after 4w + 516. That write could reach the word while it is in use only at
D = 508 or more, so the range 0 to 500 has 7 samples of margin.

DELAY values above 500. A write of a value above 500 (any of bits 31:0) stores
500, and DELAY reads back 500. This keeps every read inside the collision
margin.

The SRAM keeps stale words after a reset and after a lane is disabled. A fill
counter per lane implements the rule s >= n0_k of equation 2. It counts the
cycles since the lane started, saturating at 511, and the lane select output
is zero until the count shows that the sample being read was captured after
the start.

Configuration changes while a lane runs
---------------------------------------

A register write reaches the configuration register in one clock cycle, the
switch cycle s, in which the register first holds the new value. The switch
cycle lies after the ``reg_clk`` edge at which the register port captured the
request and before the ``reg_clk`` edge at which ``csr_ack`` rises. From the
switch cycle on, equations 2 and 3 use the new value.

- DELAY_k. The lane select output switches from x_k(c - 7 - D_old) to
  x_k(c - 7 - D_new) at c = s + 4, from one cycle to the next. Every cycle up
  to s + 3 follows D_old and every cycle from s + 4 follows D_new, with no
  stale or intermediate value between them. The stream itself jumps by
  D_new - D_old samples. The FIR and polyphase history then mix the two
  streams for their length, as the equations say. A new delay that moves the
  due sample into another word opens the read port's gate, so that word is
  read in the cycle in which it is due.
- TAP_k_j. The tap copy loads at edge s + 1 and holds the new tap from
  cycle s + 1, so products formed from cycle s + 1 on use it and lane outputs
  from cycle s + 4 on use it. In release 1.x the lane outputs used it from
  cycle s + 3. A lane that is stopped has no clock on its tap copy, so the
  copy loads at the edge after the lane's first enabled cycle, long before a
  sample reaches the products.
- ENABLE. A lane enabled in cycle s starts with the sample at the pins in
  cycle s (n0 = s). A lane disabled in cycle s outputs zero from cycle s + 1.

Two register writes reach the core at least 20 ``clk`` cycles apart, because
each waits for the full four-phase handshake of the previous access. A lane's
flush (16 cycles) therefore always ends before it can be enabled again.

Clock gating and idle
---------------------

Each lane has a clock gate, and the bank (pair sums to output register) has
one. Behind each lane gate, the SRAM's two ports and the lane's tap copy have
gates of their own, and the ENABLE, DELAY and TAP registers each sit behind a
gate on the free clock. The ``dac_valid`` pipeline, CLIP, the register port's
core side and the clock control stay on the free clock without a gate.

- Lane gate: open while EN_k = 1, while the core is in reset, and for 16
  cycles after EN_k falls (the flush). During the flush the lane select output
  is zero, so the transport, history and FIR registers fill with zero values
  before the clock stops. The deepest of them needs 2 + (TAPS - 1) + 2 = 7 edges at
  ``TAPS`` = 4.
- Bank gate: open while any lane is enabled, while the core is in reset, and
  for 16 cycles after the last lane stops (the drain). The lane outputs are
  zero from the cycle after their enable falls. From there the zero needs
  seven more registers (pair sums, IDFT two, transport, polyphase two, output)
  and three cycles of branch history to clear the output register, 11 edges in
  all, so 16 leaves 5 cycles of margin for added pipeline stages.
- Every gate in front of registers takes R in its enable, directly or
  through the lane gate, so every register behind it sees the reset or is
  flushed. The SRAM port gates need no R, since the macro has no reset and
  the fill count keeps stale words from the lane select.
- Every gate's test enable is ``scan_en``, so scan shift opens every gate and
  the SRAM clocks toggle in shift as before.

Idle is all lanes disabled with ``clk`` running, as during link bring-up and
standby. Then ``dac_i`` and ``dac_q`` are zero, ``dac_valid`` follows
``sc_valid`` with the usual 18 cycles, and only the ungated free-clock
registers and the clock tree down to the gates switch.

The gates below the lane gates and on the configuration registers are these,
33 at ``TAPS`` = 4. Each passes edge c + 1 when its enable is high in cycle c,
and s is the switch cycle of the write.

.. list-table::
   :header-rows: 1

   * - gate
     - clock
     - enable
     - loads at
   * - ENABLE (1)
     - ``clk``
     - write strobe and select of ENABLE, or R
     - edge s, and every edge that R resets
   * - DELAY_k (4)
     - ``clk``
     - write strobe and select of DELAY_k, or R
     - edge s, and every edge that R resets
   * - TAP_k_j (16)
     - ``clk``
     - write strobe and select of TAP_k_j, or R
     - edge s, and every edge that R resets
   * - tap copy of lane k (4)
     - lane k
     - a TAP_k load in the previous cycle (flop ``tap_loaded``), the lane's
       first enabled cycle (EN_k high, flop ``was_enabled`` low), or R
     - edge s + 1 of a TAP_k write, the edge after the first enabled cycle,
       and every edge that R resets
   * - SRAM write port of lane k (4)
     - lane k
     - a complete word is written in this cycle
     - every fourth edge
   * - SRAM read port of lane k (4)
     - lane k
     - due word differs from the held word, or the held word is not valid
     - once per word at a fixed delay, and every edge while the held word is
       not valid

SRAM ports
~~~~~~~~~~

The SRAM's Liberty view charges a fixed energy, 1.345 pJ, on each edge of
each of its two clock pins, whatever its enables, so its power follows its
clock toggles. Each SRAM wrapper therefore gates both ports on the lane's
gated clock.

- The write port is clocked only in the cycle that writes a complete word,
  every fourth cycle.
- The read port is clocked only when the due word differs from the word held
  at the macro output, or when the held word is not valid, as after a reset or
  a lane stop. The macro's read enable stays high, because the SRAM model
  drives X at an edge without it, so only the clock is gated.

The delay line tracks the held word in two registers on the lane clock, loaded
in every lane cycle (running is EN_k = 1 and R = 0):

    held_word <= read_word, held_valid <= running,
    read gate enable = !held_valid || read_word != held_word

The word of the previous cycle is the word at the macro output, because a
cycle without a read had the same word. At full rate and a fixed delay each
port is clocked in one cycle of four.

The held word is always the word in use, and a word in use is written again
only at a delay of 508 or more (section Delay line, collision margin), which
the DELAY clamp at 500 excludes. The macro output therefore always equals its
word in memory, and no refresh on a write is built. Such a term could never
fire, and every mutant of it would survive.

A DELAY write that moves the due sample into another word changes the read
address, so that word is read in the cycle in which it is due, and the switch
cycle at the lane select stays s + 4.

Configuration registers and tap copies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ENABLE, DELAY_k and TAP_k_j load only on a write, so each sits on the free
clock behind its own gate. The gate's enable is the register's load enable,
the core's write strobe and the decoded select, or R, so the register loads at
the edge that begins the switch cycle s, as a register on the free clock
would. The strobe and select are formed from flops (the request synchronizer,
the acknowledge and the captured fields), and R comes from its synchronizer,
so each enable meets the gate's setup within the cycle. CLIP stays on the free
clock, since its set path can load it in any cycle.

The tap copy of lane k sits on the lane's gated clock behind a gate whose
enable is any of the following:

- A TAP_k load in the previous cycle, held in the flop ``tap_loaded`` beside
  the FIR, which only R clears. The copy loads at edge s + 1, after the
  register holds the new tap, and the products use it from cycle s + 2. A
  gate on the load strobe itself would load the copy at edge s with the old
  tap and then close.
- The lane's first enabled cycle, EN_k high while the flop ``was_enabled``
  is still low. A TAP write to a stopped lane finds the lane clock stopped
  and loses its copy cycle, so the copy loads at the edge after the lane
  starts.
- R.

At ``TAPS`` = 4 these gates stop the clock pins of 552 flops at full load
(ENABLE 4, DELAY 36, TAP 256, tap copies 256), which release 2.1 clocked in
every cycle.

Power
-----

Full-load power is read at TT on the testbench's sustained window, all four
lanes at full rate. Each SRAM counts its Liberty power and 3.6 mW on top
(section Power grid and IR drop), in the power analysis as in the IR
analysis.

In release 2.1, 25.8 mW of the SRAMs' 26.4 mW of Liberty power was
clock-edge energy, 1.345 pJ on each of two edges per cycle on eight clock
pins at 1.2 GHz. With each port clocked in one cycle of four that part falls
to a quarter, about 6.5 mW. About 0.6 mW is not charged on clock edges and
stays, so we expect about 7.0 mW. The standard cells lose the clock pins of
552 flops and gain 33 gates and 40 flops (per lane the held word and its
flag, 8 flops, and the copy gate's two).

.. list-table::
   :header-rows: 1

   * - part, at TT
     - release 2.1 (run E2)
     - release 3.0
   * - standard cells, full load
     - 39.0 mW
     - at most 37.0 mW
   * - SRAMs, Liberty view
     - 26.4 mW
     - about 7.0 mW (estimate)
   * - SRAMs, 3.6 mW each on top
     - 14.4 mW
     - 14.4 mW
   * - block, full load
     - 79.8 mW
     - at most 63.8 mW, about 58.4 mW expected
   * - idle, standard cells
     - 1.324 mW, 3.39% of full load
     - at most 4.59 mW and at most 15% of the standard cells at full load

The block's limit is 20% under release 2.1's 79.8 mW. Sign-off's power
report gives the block, and the own idle-power check gives the standard cells
at full load and in idle. 4.59 mW is 15% of release 1.0's 30.6 mW at full
load. The fixed limit holds the standby budget, which is a fixed power,
because a ratio alone would let idle power grow with the clock as full load
does. Further changes, if the figures need them, are chosen from sign-off's
power report by instance.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and asynchronous to every clock. Each passes through a
two-flop synchronizer in every domain that uses it, for its assertion as well
as its release, and the logic behind uses the synchronized reset as a
synchronous reset. Assertion is synchronized because no ASAP7 scan flop has an
asynchronous reset, and an unsynchronized assertion would reach the
synchronous clears inside their setup window and could load part of a
register. In ``test_mode`` the synchronizers are bypassed, so that the reset
pins act directly on the synchronous resets.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized into
     - minimum length
   * - ``rst_n``
     - ``clk`` (core reset R)
     - 32 ``clk`` cycles
   * - ``reg_rst_n``
     - ``reg_clk`` (register-port reset), ``clk`` (core-side handshake reset)
     - 8 ``reg_clk`` cycles

R(c) is 1 from two edges after ``rst_n`` falls until two edges after it
rises, and a register loaded at edge c is reset when R(c-1) is 1. In
``test_mode`` R(c) is 1 in every cycle in which ``rst_n`` is low. ``rst_n`` must stay low for 32 ``clk`` cycles, which covers the
synchronizer (2), the gate latch (1), the lane flush and the 18-cycle
pipeline with margin. ``reg_rst_n`` must stay low for 8 ``reg_clk`` cycles, so
that the register side has dropped its request, and the core has seen it
drop, before the core-side handshake leaves reset.

At power-up and after scan, both resets are asserted for at least their
minimum lengths with both clocks running, and the block is ready when both
have ended.

R opens every configuration gate and tap-copy gate through its enable, so
the registers behind them take their reset values from the first edge that
R resets, whatever was written before, and at power-up they are known after
the first core reset rather than after the first write. R also clears
``tap_loaded`` and ``was_enabled``, and the register reset does not. While R
lasts no lane is running, so the held word is not valid after the reset and
the lane's first read is made whatever word the macro holds.

Core reset alone (``rst_n``):

- The configuration returns to its reset values, so every lane is disabled.
  Lane outputs and ``dac_*`` are zero from the cycle after R begins, and the
  pipeline is flushed with zeros while R lasts.
- The core starts no register access while R is 1. An access that the core
  executed before R began is acknowledged as usual, a read with its pre-reset
  data. An access that it had not executed waits and completes after R ends,
  on the configuration as reset. The core-side acknowledge is therefore
  cleared by the register-domain reset passed into ``clk``, not by
  ``rst_n``, and the read-data hold is loaded only by an access. The request
  synchronizer has no clear and empties within two edges of the request flop
  clearing.
- The samples at ``sc_*`` during R are not accepted.

Register reset alone (``reg_rst_n``):

- The port's reset P follows ``reg_rst_n`` as R follows ``rst_n``: P(r) is 1
  from two ``reg_clk`` edges after ``reg_rst_n`` falls until two edges after
  it rises, and a register loaded at edge r is reset when P(r-1) is 1. So the
  third edge after the fall is the first that resets the port. An access
  still in progress there is abandoned and ``csr_ack`` stays low; one that
  completes at the second edge is acknowledged normally. A request held
  through the reset is accepted at the third edge after ``reg_rst_n``
  rises.
- The core keeps its configuration and keeps running. A write that had already
  reached the core takes effect whole or not at all, because the captured
  request fields are not reset and the core samples them only on a clean
  synchronized request. Software finds out which by reading the register back.

Both resets together clear everything above. Released in either order, the
block is ready when both have ended and a register access then completes
normally. An access that starts in the first ``reg_clk`` cycle after
``reg_rst_n`` ends is accepted.

Clamp status
------------

The status register CLIP at address 0x02 tells software in its bit 0 that a
DAC code has been limited since it last cleared the bit, so that the digital
back-off ahead of the block can be set on a live link. The set path has one
register stage. Four stage flops, one beside each pair of branches (0 and 1, 2
and 3, 4 and 5, 6 and 7), take the OR of that pair's four clamp selects at the
edge that loads the codes, and the CLIP flop takes the OR of the four stage
flops at the next edge (equation 7). A limited code on ``dac_*`` in cycle c is
therefore in CLIP from cycle c + 1, and a read whose switch cycle s is c + 2
or later returns it, since a read returns the register as it stands in cycle s
- 1.

- A write with bit 0 set clears CLIP at its switch cycle, unless a limited
  code was on ``dac_*`` in the cycle before. The set then wins and the bit
  stays 1. A write with bit 0 low changes nothing, and bits 31:1 are ignored
  and read zero.
- The core reset R clears CLIP, as it clears the configuration, and wins
  over a set in the same cycle. The stage flops have no reset. While R lasts
  the lanes feed zeros, so L is 0 from the twelfth cycle of R on, and it is 0 in
  the cycle after R ends, because R lasts at least 32 cycles. A code that the
  reset forced to zero therefore never sets CLIP. The same flush clears the
  stage flops after a scan shift, which can leave scan data in them.
- The register reset alone leaves CLIP, as it leaves the configuration, and
  the core keeps setting it. A clearing write abandoned by the register
  reset has taken effect whole or not at all.
- The stage flops run on the bank's gated clock, which runs while the bank
  drains and in reset, and the CLIP flop on the free clock without a gate.
  In idle the stage flops hold zero.

The port decodes address 0x02 into one more select flop in ``reg_clk``, the
last of the one-hot select (23 flops at ``TAPS`` = 4), which crosses with the
other captured fields. CLIP is read through the same read-data hold and
handshake as every other register. The ID register's version field reads
0x02, the version of the register map that holds CLIP.

Register port
-------------

The port is a level request with a one-cycle acknowledge, synchronous to
``reg_clk``. The port decodes ``csr_addr`` in ``reg_clk``. When it accepts a
request it captures ``csr_we``, ``csr_wdata`` and the decoded address, a
one-hot select with one flop per register (23 at ``TAPS`` = 4, the last for
CLIP), and holds them until the core's acknowledge has fallen again. An unused
address selects nothing. The decode sits on the ``reg_clk`` side so that the
core's write enables and read multiplexer start from a single flop each, which
keeps the crossing paths short under their 833 ps bound. The port passes a
four-phase request and acknowledge to the core domain through two-flop
synchronizers, and only the captured flops cross, as data qualified by the
synchronized request. ``csr_ack`` and ``csr_rdata`` come from ``reg_clk``
flops loaded when the synchronized acknowledge arrives. The registers live in
the core domain, so that the datapath reads them without any crossing. From
the accepting edge until the port is idle again an access takes 5 to 13
``reg_clk`` cycles, 7 in the usual case. The interface notes give the protocol
and the register map.

Test
----

Full scan: every flop is a scan flop except the reset synchronizers, and the
spare flops are on no chain (see Spare cells). There are
eight chains in the ``clk`` domain and one in the ``reg_clk`` domain, stitched
by placement. No chain crosses a domain, and a bit synchronizer's first stage
is followed in its chain by its own second stage, so that it feeds nothing
else. The ASAP7 scan flop has only an inverted output, so every chain inverts
at each flop, and the shift test allows for it. The SRAMs are not on the
chains. In ``shift`` mode both clocks run at 100 MHz and ``test_mode`` is
high. ``scan_en`` is high to shift and low to capture, and the tester
switches it on the shift clock, so its tree is timed at the shift period.
``scan_en`` opens every clock gate, those of the SRAM ports, the
configuration registers and the tap copies included.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 1.2 GHz (833 ps), setup uncertainty 30 ps, hold 10 ps
   * - ``reg_clk``
     - 200 MHz (5000 ps), asynchronous to ``clk``
   * - ``shift`` mode
     - both clocks 10 ns
   * - ``sc_*`` input delay
     - 400 ps on ``clk`` (the shaper is adjacent)
   * - ``dac_*`` output delay
     - 500 ps on ``clk`` (the serializer is far)
   * - ``csr_*`` input and output delay
     - 2.0 ns on ``reg_clk``
   * - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - 400 ps in and 500 ps out on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - 2.0 ns on ``reg_clk``
   * - minimum port delays
     - 0 ns
   * - drivers and loads
     - BUFx2 on every input, 4 fF on ``dac_*``, 2 fF elsewhere
   * - crossings and reset inputs
     - set_max_delay of 833 ps (one functional ``clk`` period) in both
       modes, hold side false
   * - clock tree
     - insertion at most 350 ps, skew at most 80 ps, slew at every tree pin
       at most 60 ps, every corner and mode

Port budgets count from the mean clock arrival at the registers, and they
are absolute times, so the shorter period comes out of the block's share. The
``sc_*`` inputs leave 433 ps, less the 30 ps uncertainty and the capture
setup, for the input buffer and wire, so the input registers sit within a few
microns of their pins and ``sc_valid`` drives one flop per lane. The
``dac_*`` outputs leave 333 ps, less the uncertainty, for clock-to-output,
output buffer and wire, so the output registers sit at the east edge. The ``csr_*``
budgets stay inside ``reg_clk`` (3 ns of 5), because only captured flops
cross. Every switching port has a buffer between the pin and its logic.

The SRAM Liberty view is typical only, so its delay arcs and its setup and
hold checks carry a 10% derate on top of the 5% OCV, and every figure that
rests on it is marked as an estimate.

Floorplan
---------

Size. We define utilization as standard-cell area after scan insertion over
the core area less the macros. ASAP7 cells average about 0.126 um2 outside the
flops, and a scan flop takes 0.3645 um2, so 50,000 cells with about 5,500
flops need about 7,600 um2. At 54% and with four SRAMs of 8.36 um by 33.6 um
(281 um2 each) the core is about 15,200 um2, or 104 um by 146 um at 1.4:1.
The ratio is the core's height over its width, within 0.005, since the core
snaps to whole sites and rows. The die adds 1.08 um on every side. The
outline is computed by script from the scan netlist's cell area, spare cells
included, and the SRAM positions are given as fractions of the core so that
they follow it. In release 1.0 the scan netlist at ``TAPS`` = 4 had 7,231 um2
of cells and the core came out at 101.8 um by 142.6 um (run P2 in the run
table).

Release 2.0 adds about 280 flops (256 in the tap copies, 16 more in the
register select than in the address it replaces, and 4 for ``sc_valid``),
about 100 um2, and the spare cells. That moves the estimate to about
7,800 um2 of cells and 15,600 um2 of core. The die must stay at or under
16,600 um2, 10% above release 1.0's 15,051.5 um2, which also leaves room for
the larger cells that synthesis picks at 833 ps.

Macros. Four SRAMs stacked in one column need 134 um of height and leave no
channels, so they are placed in two facing pairs on the west side. Lanes 0
and 1 use the north half and lanes 2 and 3 the south half. In each half the
SRAM of lane 0 or 2 sits flush with the west edge, mirrored so that its pins
face east, and that of lane 1 or 3 sits 15 um further east with its pins
facing west. The channel between them holds both lanes' gather, address and
lane select logic and the hold buffers at the SRAM pins. It is 15 um wide
because rows shorter than 14 um beside a macro get no taps. With halos of
0.5 um the channel rows are 13.9 um long, and they still get taps because
their end caps are tap cells.

Units.

- The FIRs sit east of the SRAM pairs in lane order, north to south.
- The IDFT sits at the vertical centre, where the four lanes converge.
- The eight polyphase branches sit along the east edge, branch 0 at the
  north, each beside the output pins of its own sample.
- The register port and the configuration registers sit along the north edge,
  near the middle.

Pins. ``sc_*`` of lanes 0 and 1 sit in the north half of the west edge and
those of lanes 2 and 3 in the south half, with ``sc_valid`` in the middle. The
inputs cross the flush SRAM on M5 to M7, above its obstructions. ``dac_*`` sit
on the east edge in sample order, sample 0 at the north. The register port,
clocks, resets and test pins sit on the north edge.

Layers. Signals use M1 to M7. M8 and M9 carry power only, and the block's
supply pins are on M9.

Spare cells
~~~~~~~~~~~

Spare cells take about 1% of the standard-cell area, so that a small logic
change can be made later in metal only. They are placed in groups in the
floorplan stage, after the tap cells and before any of the design's cells,
each on the free sites nearest its grid point, and fixed there. A group contains a
tie-low cell, NAND2, NOR2, two inverters, AO21, OA21, AO22, XOR2, a buffer
and a scan flop, all RVT, in 1.24 um2. AO22 with an inverter makes the
two-input multiplexer that the kit lacks. Every input is tied low through the
group's own tie cell, the flop's clock included, and every output is left
open. The flop is on no scan chain and no clock net. Instances are named
``spare_N_role`` (prefix ``spare_``).

.. list-table::
   :header-rows: 1

   * - grid
     - area, in fractions of the core
     - groups
   * - whole core
     - x 0 to 1, y 0 to 1, 6 columns by 8 rows
     - 48
   * - FIRs and bank
     - x 0.4 to 0.9, y 0.1 to 0.9, 3 columns by 4 rows
     - 12
   * - SRAM pair channels
     - one group in the middle of each channel
     - 2

The 62 groups take 77 um2. The second grid adds groups over the datapath.

Power grid and IR drop
----------------------

The grid runs from the M1 rails, doubled on M2 as in the kit's own grid,
through straps on M5 to M9. The strap pitch is 2.7 um on M5, 5.4 um on M6 and
M7 and 10.8 um on M8 and M9, set by the drop estimate at placement. Static IR
drop is at most 3% per rail (19 mV at 0.63 V), with each SRAM at its Liberty
power plus 3.6 mW at full load. The 3.6 mW is 3 mW at 1.0 GHz scaled to the
access rate at 1.2 GHz, or 5.7 mA per macro at 0.63 V. The SRAM's Liberty view
is typical only, so the load and every drop figure that rests on it are
estimates. The drop estimate at placement takes the same load, so the straps
near the SRAM pairs are sized from it. A block at the chip level shares this
limit with the chip's own grid, since the drops add, so the block is built
well under it.

Clock tree and Vt
-----------------

``clk`` and ``reg_clk`` enter on the north edge, each into a buffer at its
pin. The tree and the clock gates use LVT cells (SLVT on the trunk if needed)
through explicit cell lists, with clock wires estimated on M5. An RVT tree
would take about 365 ps at SS, over the 350 ps limit. The SRAM port gates hang
on the lane trees with the macro clock pins behind them, not on a macro tree
of their own. The configuration gates on the free clock and the SRAM port and
tap-copy gates on the lane clocks add a gate level to their branches, and CTS
balances gated and free branches, these included. Insertion, skew and tree-pin
slew are measured again on the release 3.0 block. Leaves hold at most 30 sinks
within 40 um, so that every clock pin sees an edge under the kit's 60 ps. We
aim for 300 ps of insertion and 60 ps of skew, and for an edge at least 5 ps
under 60 ps at every tree pin at SS. Release 1.x left 0.7 ps at the bank's
leaves, too little for a metal change near them (Nocera-CDPC design review,
row 17).

We measure insertion as the late arrival at the latest register, SRAM or
clock-gate clock pin of a clock, and skew as the spread of the mean of early
and late arrival over its register and SRAM clock pins, where the 5% derates
cancel. In idle only the ungated free-clock registers are clocked. Their skew
is judged alone, because a gate's own clock pin leads the registers behind it
by the gated branch's delay, but the gates count towards insertion.

Synthesis maps RVT first (flops and clock buffers), with LVT and SLVT
available for timing repair. After timing closes, a recovery stage swaps cells
to higher Vt where slack allows. The final routed netlist must have SLVT at
most 25% and RVT at least 30% of standard cells (tap, fill and decap cells
excluded), with no loss of setup or hold at either corner. A size-recovery
stage then steps cells off the clock network down to a smaller size of the
same function and Vt where setup and hold slack at both corners allow. Like
the threshold recovery, it may not lower the worst setup or hold slack of
either corner.

Releases
--------

Release 1.0 saturates each DAC code to the full 8-bit range, -128 to +127.
Release 1.1 makes the range symmetric, -127 to +127 (see Polyphase filter),
and changes nothing else. Both were signed off at 1.0 GHz. Each is rebuilt
from its own commit with ``make signoff``, release 1.0 from 381ea4c and
release 1.1 from 4b3c6e1.

Release 2.0 is the 1.2 GHz grade. It is built from the main line, whose RTL
and model carry the symmetric range. Its function, ports, registers and ID
value, reset rules, ``TAPS`` = 4 and the latency of 18 cycles on every lane
are those of release 1.1, and every target other than the ``clk`` period
keeps its absolute value. Release 2.0 changes the following:

- ``clk`` runs at 1.2 GHz, and the crossings are bounded by its period.
- Each FIR reads a tap copy, so a TAP write reaches the lane outputs one
  cycle later.
- The register port decodes the address in ``reg_clk`` and passes a one-hot
  select to the core.
- Each lane captures ``sc_valid`` in its own flop, with no change at the
  ports.
- The floorplan places spare cells, and the die ceiling is 10% higher.
- The IR analysis scales the SRAM load to the clock.
- Idle power is held to a fixed power as well as to the ratio.
- The clock tree aims for more slew margin at SS.

Release 2.0.1 signs off release 2.0's layout with testbench release
2.0.1 and adds nothing to the design.

Release 2.1 adds the clamp status register CLIP and moves the ID register's
version field to 0x02. It was a metal-only change on release 2.0.1's routed
database, made by wiring spare cells. Every cell kept its master and place,
fill included, so a chip built from release 2.0 can take release 2.1 as a
metal-mask change. Latency, throughput, every output code and every other
register are those of release 2.0.1. Release 2.1 is rebuilt from its own
commit, 6cfe5df, with ``make signoff``. Its function is now part of the main
line's RTL.

Release 3.0 is a new base of the 1.2 GHz grade, built from the main line.
Its function, ports, registers, ID value (0x4344_0204), reset rules,
``TAPS`` = 4, latency of 18 cycles on every lane and 8 samples per cycle are
release 2.1's, and every code and CLIP cycle is bit-exact against release
2.1's vectors. Every target of releases 2.0.1 and 2.1 stays. Release 3.0
changes the following:

- Each SRAM port is clocked only when it is used, the read port through the
  held word (section SRAM ports).
- ENABLE, DELAY and TAP sit behind gates on the free clock, and each tap copy
  behind a gate on its lane clock (section Configuration registers and tap
  copies).
- Full-load power is at most 63.8 mW, 20% under release 2.1 (section Power).
- A size-recovery stage follows the threshold recovery.
- The four stage flops of the CLIP set path (``u_bank.clip_stage[3:0]``), the
  CLIP flop (``u_config.clip``) and the select flop of 0x02
  (``u_csr_port.select[22]``) carry their RTL names in the layout, where
  release 2.1's layout kept the names of the spare cells that it wired. The
  select flop stays in the captured fields' crossing entry.

Verification
------------

The reference model (``model/cdpc_model.py``) implements the equations of
Cycle-exact behaviour with ``TAPS`` as a parameter. The top-level testbench is
self-checking against the same equations and against vectors from the model.
Its sustained workload run measures the output rate and the latency on each
lane and gives the activity for power. The model's vectors include branch
sums that round to -129, -128, -127, +127 and +128 on every branch, for I and
Q and at every ``TAPS``. The testbench fails any run in which a DAC sample
reads -128, and the workload run ends with full-scale traffic that takes the
branch sums past both limits. Each review finding has its test or run in the
design review table.

Release 2.0 is verified with testbench release 2.0.1, release 1.1's
testbench with its register clock and its switch checks changed. In equation
3 the testbench and the model still read the taps of cycle c - 3, as in
release 1.x. Every vector file writes its taps before its samples play, so
the vectors are not affected. The testbench takes the switch cycle s of a
write as the cycle that begins at the third ``clk`` edge after the accepting
``reg_clk`` edge. It checks ENABLE and DELAY writes at s and places a TAP
write at s + 1, where its reading of cycle c - 3 gives the lane outputs the
new tap from s + 4. It runs ``reg_clk`` at its own period, 5.0 ns unless a
setting gives another, asynchronous to the 833 ps ``clk``, as does the
project's own register-port testbench.

Testbench release 2.1 is testbench release 2.0.1 with the clamp status checks,
and it is the main line's testbench. It computes L and CLIP by equation 7
beside the other equations, and checks every CLIP read whose accepting edge is
known at its switch cycle s, against CLIP(s - 1). Reads take s by the same
rule as writes. Its ``clip`` run drives limited and unlimited codes on every
branch and checks the set cycle, clears that meet a set, writes with bit 0 low
and each reset alone and together, with an access in the first cycle after
each reset. It takes the first such access at the earliest switch cycle that
the rule allows. Every vector line carries the model's L, which the testbench
compares with its own.

Release 3.0 is verified with testbench release 2.1, unchanged, since its
clock gates change no cycle at the ports. Own tests check the held word, the
gate enables and the registers behind the gates inside the design
(Nocera-CDPC verification, section Testbench release 3.0).
