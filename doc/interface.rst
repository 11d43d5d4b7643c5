Nocera-CDPC interface
=====================

This note gives what is seen at the ports and registers of ``cdpc`` in
release 3.1.1, the main line. The cycle-exact data path, the resets and the
scaling are in the Nocera-CDPC specification (sections Timing of the pipeline
and Resets).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, at most 1.2 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low, at least 32 ``clk`` cycles
   * - ``reg_clk``
     - in
     - 1
     - 
     - north
     - register clock, at most 200 MHz and at most a fifth of the ``clk``
       frequency, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - north
     - register reset, active low, at least 8 ``reg_clk`` cycles
   * - ``sc_valid``
     - in
     - 1
     - ``clk``
     - west
     - the samples of this cycle are valid; low means zero samples
   * - ``sc_i``, ``sc_q``
     - in
     - 32 each
     - ``clk``
     - west
     - subcarrier k in bits 8k+7:8k, two's complement
   * - ``dac_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``sc_valid`` delayed by 18 cycles
   * - ``dac_i``, ``dac_q``
     - out
     - 64 each
     - ``clk``
     - east
     - sample p in bits 8p+7:8p, first in time at p = 0, two's complement,
       -127 to +127
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - north
     - access request, held until ``csr_ack``
   * - ``csr_we``
     - in
     - 1
     - ``reg_clk``
     - north
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 6
     - ``reg_clk``
     - north
     - word address
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - north
     - write data
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - north
     - high for one cycle when the access completes
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - north
     - read data, valid while ``csr_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - north
     - scan shift enable; also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - 
     - north
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - 
     - north
     - chain inputs, 0 to 7 on ``clk``, 8 on ``reg_clk``
   * - ``scan_out``
     - out
     - 9
     - 
     - north
     - chain outputs, as ``scan_in``

In functional use ``scan_en`` and ``test_mode`` are held low. The data ports
are sampled and driven on the rising edge of their clock.

Register port protocol
----------------------

The requester drives ``csr_req`` high with ``csr_we``, ``csr_addr`` and
``csr_wdata``, and holds all four until it sees ``csr_ack`` high. ``csr_ack``
is high for exactly one ``reg_clk`` cycle, and ``csr_rdata`` carries the read
data in that cycle (zero for a write). ``csr_rdata`` keeps that value until the
next ``csr_ack``, and is zero after a register reset. A requester that wants
one access lowers ``csr_req`` at the edge at which it sees ``csr_ack`` high.
While ``reg_rst_n`` is low the requester may lower ``csr_req`` at any time. An
access that the port has accepted then completes or is abandoned as the
Resets table in section Outcomes where requests meet gives.

- The port accepts a request at a rising edge of ``reg_clk`` when it is idle
  and out of reset. It captures ``csr_we``, ``csr_wdata`` and the decoded
  ``csr_addr`` at that edge, so they need to be stable only there.
- ``csr_ack`` rises 3 to 8 ``reg_clk`` cycles after the accepting edge, or 3
  to 5 cycles after the core reset ends for an access that waits on it. The
  port becomes idle again 2 to 5 cycles after ``csr_ack``, when the core's
  acknowledge has fallen.
- The port serializes accesses. Only one is outstanding at a time, the core
  executes it at a single ``clk`` edge, and the next is not accepted until
  the port is idle again. Two accesses therefore never meet in the core, and
  they take effect in the order in which the port accepted them.
- The port has no queue. A request that arrives while it is busy waits at the
  pins, and the fields captured are those present at the edge that accepts
  it.

DAC codes and releases
----------------------

Every code on ``dac_i`` and ``dac_q`` lies in -127 to +127. A sample whose
rounded value is -128 or below reads -127 (8'h81), and one of +128 or above
reads +127 (8'h7F), so 8'h80 never appears.

The releases differ as follows. The ID register reads the same up to
release 2.0.1, and release 2.1 moves its version field to 0x02, which
every later release keeps.

- Release 1.0 runs ``clk`` at 1.0 GHz and gives -128 (8'h80) for every
  sample whose rounded value is -128 or below.
- Release 1.1 runs ``clk`` at 1.0 GHz and has the symmetric range.
- Release 2.0 runs ``clk`` at 1.2 GHz, has the symmetric range, and applies a
  TAP write to the lane outputs one ``clk`` cycle later than releases 1.0
  and 1.1 (see Outcomes where requests meet).

- Release 2.0.1 is release 2.0's layout, signed off with a new testbench.
- Release 2.1 is release 2.0.1 with the clamp status register CLIP and ID
  version 0x02, made in metal only.
- Release 3.0 is a new layout of release 2.1's function that gates the
  clocks of the SRAM ports and of the configuration registers to cut power.
  Nothing at the ports or in the registers changes, and ID still reads
  0x4344_0204.
- Release 3.1 is a new layout of release 3.0's RTL. Nothing at the ports or
  in the registers changes.
- Release 3.1.1 is a new layout of release 3.1's RTL. Nothing at the ports
  or in the registers changes.

Apart from these, the codes, the timing of ``dac_valid`` and ``dac_*`` in
``clk`` cycles, and every register are the same in all releases.

Registers
---------

Addresses are word addresses on ``csr_addr``. Reads of unused addresses return
zero, and writes to them are ignored. Both are acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ID
     - read only
     - 0x4344_02tt
     - bits 31:16 0x4344, bits 15:8 version 0x02 (0x01 up to release
       2.0.1), bits 7:0 ``TAPS`` (tt)
   * - 0x01
     - ENABLE
     - read, write
     - 0
     - bit k enables subcarrier k, bits 3:0; other bits read zero
   * - 0x02
     - CLIP
     - read, write 1 to clear
     - 0
     - bit 0 is set when a DAC code has been limited; other bits read zero
       (an unused address before release 2.1)
   * - 0x08 + 8k
     - DELAY_k
     - read, write
     - 0
     - group delay of subcarrier k in samples, bits 8:0, 0 to 500
   * - 0x09 + 8k + j
     - TAP_k_j
     - read, write
     - j = 0: 0x0000_007F, else 0
     - tap j of subcarrier k (j < ``TAPS``), I in bits 7:0, Q in bits 15:8;
       other bits read zero

A write of DELAY_k with a value above 500 (in bits 31:0) stores 500. TAP_k_j
for j at or above ``TAPS`` is an unused address. A write to ID is ignored.

The version field names the register map, not the layout. Releases 3.0, 3.1
and 3.1.1 keep release 2.1's map, so their ID stays 0x4344_0204, and software
written for release 2.1 runs on them unchanged. Software cannot tell these
releases apart by ID, and has no need to.

CLIP. A code is limited when the rounded sum of its branch lies outside -127
to +127, the rounded -128 included, and the code takes the limit. Any of the
sixteen codes (eight samples, I and Q) sets bit 0. The bit is in CLIP from
the cycle after the limited code is on ``dac_*``, and stays until software
writes 1 to bit 0 or the core resets. The specification gives the exact
cycles (Cycle-exact behaviour, equation 7). Addresses 0x03 to 0x07 are
unused.

Outcomes where requests meet
----------------------------

The core executes each access at one ``clk`` edge, which lies after the
``reg_clk`` edge that accepted the request and before the ``reg_clk`` edge at
which ``csr_ack`` rises. A write is in its register from the cycle that this
edge begins, the switch cycle s. A read returns the register as it stands
just before the edge. Software cannot choose the edge within that window.
The cycle-exact effects on the data path are in the specification (sections
Cycle-exact behaviour and Configuration changes while a lane runs).

Register accesses:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - write, then read of the same register
     - the read returns the value that the write stored (DELAY above 500 as
       500, ENABLE bits 3:0, TAP bits 15:0, the rest zero), unless a core
       reset came between, in which case it returns the reset value
   * - read, then write of the same register
     - the read returns the value before the write
   * - two writes to one register
     - each takes effect whole, in order, and the last one stays
   * - ``csr_req`` held high after ``csr_ack``
     - taken as a new access at the first edge at which the port is idle
       again, 2 to 5 cycles after ``csr_ack``, with the fields present at
       that edge
   * - read of an unused address
     - acknowledged, ``csr_rdata`` is zero
   * - write to an unused address
     - acknowledged and ignored, ``csr_rdata`` is zero
   * - write to ID
     - acknowledged and ignored, ``csr_rdata`` is zero; ID reads unchanged
   * - write of bits that a register does not have
     - ignored (ENABLE bits 31:4, TAP bits 31:16); a DELAY value above 500
       stores 500

Clamp status. Cycle c is the cycle in which the limited code is on
``dac_*``, and s the switch cycle of the access.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read with s >= c + 2
     - bit 0 reads 1 (unless a clearing write or a core reset came between)
   * - read with s = c + 1
     - returns CLIP as it was before that code; the next read returns 1
   * - write of CLIP with bit 0 set, no limited code in cycle s - 1
     - CLIP is 0 from cycle s; ``csr_rdata`` is zero, as for every write
   * - write of CLIP with bit 0 set, limited code in cycle s - 1
     - the set wins and CLIP stays 1
   * - write of CLIP with bit 0 low
     - acknowledged, CLIP unchanged, whatever the other bits
   * - limited codes in many cycles
     - CLIP reads 1 until cleared; the number of codes is not kept
   * - ``rst_n`` asserted with CLIP set
     - CLIP is 0 from the second cycle of R, and no access can read it
       in between, since the core starts none while R lasts
   * - limited code in the cycle before R begins, or during R
     - the reset wins, and CLIP reads 0 after the reset
   * - access in the first cycle after the core reset ends
     - a read returns 0; a clearing write leaves 0
   * - ``reg_rst_n`` alone with CLIP set, in mid-traffic
     - CLIP keeps its value and the core goes on setting it; the first
       access after the register reset reads it as it stands
   * - clearing write abandoned by ``reg_rst_n``
     - took effect whole or not at all, which a read shows
   * - both resets
     - CLIP is 0, as with ``rst_n`` alone
   * - lanes disabled, bank drained (idle)
     - codes are zero and never set CLIP; CLIP keeps its value
   * - read of 0x03 to 0x07
     - zero, as for every unused address

Writes while the lanes run:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - DELAY_k written while lane k runs
     - the lane select output follows the old delay up to cycle s + 3 and
       the new one from s + 4, with no stale or intermediate sample between;
       the stream jumps by the difference of the two delays, and the FIR
       and polyphase history then mix the two streams
   * - DELAY_k written while lane k is disabled
     - stored, and used from the lane's next start
   * - TAP_k_j written while lane k is disabled
     - stored, and used from the lane's next start
   * - TAP_k_j written while lane k runs
     - lane outputs from cycle s + 4 use the new tap (s + 3 in releases 1.0
       and 1.1); the lane's other taps keep their values, so a tap set
       written over several accesses passes through the mixed sets, each for
       at least 20 ``clk`` cycles
   * - ENABLE written while lanes run
     - all four bits change together in cycle s; a lane whose bit goes to
       1 starts with the sample at the pins in cycle s and zero history; a
       lane whose bit goes to 0 outputs zero from cycle s + 1 and is
       flushed; a lane whose bit stays 1 runs on without a restart
   * - lane enabled, disabled and enabled again
     - the flush of 16 cycles always ends first (writes reach the core at
       least 20 ``clk`` cycles apart), so the lane restarts with zero history

Resets:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``rst_n`` asserted after the core executed the access
     - acknowledged as usual, a read with its pre-reset data; a write is
       then overwritten by the reset value
   * - ``rst_n`` asserted before the core executed the access
     - the access waits and completes 3 to 5 ``reg_clk`` cycles after the
       core reset ends, on the reset configuration
   * - access reaching the core in the first ``clk`` cycle after the core
       reset ends
     - executed normally
   * - ``reg_rst_n`` asserted, access completing at the second ``reg_clk``
       edge after the fall
     - acknowledged normally
   * - ``reg_rst_n`` asserted, access still in progress at the third
       ``reg_clk`` edge after the fall
     - abandoned, never acknowledged, and ``csr_rdata`` is zero; a write
       that had reached the core took effect whole or not at all, which a
       read-back shows; the core keeps its configuration
   * - request from the third ``reg_clk`` edge after ``reg_rst_n`` falls
       until the second edge after it rises
     - not accepted; a request held through it is accepted at the third
       edge after ``reg_rst_n`` rises
   * - both resets asserted during an access
     - the access is abandoned as with ``reg_rst_n`` alone, and the
       configuration returns to its reset values
   * - both resets, ``reg_rst_n`` released first
     - a request is accepted from the third edge after ``reg_rst_n`` rises;
       if it reaches the core while the core reset lasts, it completes 3 to
       5 ``reg_clk`` cycles after the core reset ends
   * - both resets, ``rst_n`` released first
     - a request is accepted from the third edge after ``reg_rst_n`` rises
       and completes normally
   * - ``sc_valid`` or samples while the core is in reset
     - not accepted; ``dac_valid`` and ``dac_*`` stay zero
