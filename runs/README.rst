Runs
====

One row per run that decided something. Slack is at SS in ``func`` mode with
5% OCV and 30 ps setup uncertainty, at 1.0 GHz up to R2 and at 1.2 GHz from
T0. Before the clock tree it is taken with ideal clocks, and hold at that
stage means little. Cells and area exclude
taps, fill and macros. Every figure that rests on the SRAM's typical-only
Liberty view is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - TAPS
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - P0
     - before P1
     - 3
     - placement, stock adder map
     - about -550
     - 
     - 
     - 
     - 
     - 
     - 24% below P1
   * - P1
     - e551b31 (RTL), flow of P2
     - 3
     - placement
     - +130.1
     - 0
     - +9.6
     - 0 (global route estimate)
     - 
     - 45,017
     - 6,487.5
   * - P2
     - 2021c33
     - 4
     - placement
     - +104.3
     - 0
     - +8.7
     - 
     - 
     - 50,382
     - 7,260.3
   * - F1
     - see first-full-pass.rst
     - 4
     - GDS, whole sign-off
     - +81.0
     - 0
     - +7.4 (FF)
     - 0
     - 0
     - 51,661
     - 7,384.2
   * - F2
     - 75a201d
     - 4
     - GDS, whole sign-off
     - +78.6
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 52,274
     - 7,445.1
   * - C1
     - 2330be9, clean clone
     - 4
     - ``make signoff``
     - +78.6
     - 0
     - +10.2 (FF)
     - 0
     - 0
     - 52,274
     - 7,445.1
   * - F3
     - 381ea4c
     - 4
     - GDS, whole sign-off, recorded
     - +84.8
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 52,276
     - 7,445.4
   * - R1
     - 381ea4c, clean clone, release 1.0
     - 4
     - ``make signoff``, SIGNOFF PASS
     - +84.8
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 52,276
     - 7,445.4
   * - S1
     - c853618, release 1.0
     - 4
     - sign-off of release 1.0 after its configuration was split, SIGNOFF PASS
     - +84.8
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 52,276
     - 7,445.4
   * - E1
     - 4488886, release 1.1 ECO
     - 4
     - ECO on R1's database, GDS, SIGNOFF PASS for ``cdpc_eco1``, recorded
     - +45.1
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 52,324
     - 7,454.3
   * - R2
     - 4b3c6e1, clean clone, release 1.1
     - 4
     - ``make signoff``, SIGNOFF PASS for ``cdpc`` and ``cdpc_eco1``
     - +45.1
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 52,324
     - 7,454.3

   * - T0
     - scratch copy of 3df7bc9, release 1.1's branch, ``clk`` at 833 ps
     - 4
     - placement at 0.833 ns
     - -60.2
     - -329.2
     - +9.4
     - 
     - 
     - 51,906
     - 7,396.4
   * - T1
     - e0c13fe
     - 4
     - placement at 0.833 ns, spare cells
     - -20.3
     - -20.3
     - +8.5
     - 
     - 
     - 52,123
     - 7,462.9
   * - F4
     - 72ecc65 (v2.0)
     - 4
     - GDS, whole sign-off at 0.833 ns, SIGNOFF OPEN, recorded
     - +19.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 55,080
     - 7,729.5
   * - R3
     - 72ecc65, clean clone, release 2.0
     - 4
     - ``make signoff``, SIGNOFF OPEN (three items in tb/pending)
     - +19.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 55,080
     - 7,729.5
   * - F5
     - F4's database, testbench and views of release 2.0.1
     - 4
     - whole sign-off at 0.833 ns, SIGNOFF PASS, recorded
     - +19.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 55,080
     - 7,729.5
   * - R4
     - 0883cf1, clean clone, release 2.0.1
     - 4
     - ``make signoff``, SIGNOFF PASS; ``--release`` PASS
     - +19.1
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 55,080
     - 7,729.5
   * - X1
     - trial plan, see eco2.rst
     - 4
     - release 2.1 ECO, routed, taps at midpoints
     - -34.7
     - -66.9
     - +10.0 (FF)
     - 
     - 0
     - 55,080
     - 7,729.5
   * - X2
     - trial plan, see eco2.rst
     - 4
     - release 2.1 ECO, routed, buffered taps
     - -1.5
     - -1.5
     - +10.0 (FF)
     - 
     - 0
     - 55,080
     - 7,729.5
   * - X3
     - trial plan, see eco2.rst
     - 4
     - release 2.1 ECO, routed, OA21 near the taps
     - -7.7
     - -7.7
     - +10.0 (FF)
     - 
     - 0
     - 55,080
     - 7,729.5
   * - E2
     - 481caaf, release 2.1 ECO
     - 4
     - ``make eco2`` and whole sign-off of ``cdpc_eco2``, SIGNOFF PASS, recorded
     - +11.9
     - 0
     - +10.0 (FF)
     - 
     - 0
     - 55,080
     - 7,729.5

   * - R5
     - 481caaf, clean clone, then 6cfe5df (v2.1)
     - 4
     - ``make signoff``, both levels SIGNOFF PASS; ``--release`` PASS on both
     - +11.9 (ECO), +19.1 (base)
     - 0
     - +10.0 (FF)
     - 
     - 0
     - 55,080
     - 7,729.5

   * - F6a
     - b094840, release 3.0 RTL
     - 4
     - GDS and whole sign-off, SIGNOFF FAIL on ``record`` alone (release
       2.0.1's figures); own clock-tree check FAIL, 63.3 ps at an SRAM clock
       pin
     - +9.4
     - 0
     - +15.7 (FF)
     - 0
     - 0
     - 56,020
     - 7,782.0

   * - H1
     - F6a's recovered database, trial stage
     - 4
     - hold-buffer recovery before the size recovery, stopped on the SS
       setup floor; not in the release
     - below +11.9
     - 
     - 
     - 
     - 
     - 
     - 

   * - R6
     - 5b2c093, clean clone (release 3.0)
     - 4
     - ``make`` to GDS and views, ``signoff run --record`` and own checks,
       then ``make signoff`` SIGNOFF PASS and ``--release`` PASS
     - +9.2
     - 0
     - +13.2 (FF)
     - 0
     - 0
     - 55,554
     - 7,748.8

   * - W1
     - R6's recovered database, trial stage
     - 4
     - size recovery with the small sizes under one 90 ps ceiling and
       provisional bounds, routed (0 DRC, no pin without access), sign-off
       power 55.915 mW, standard cells 34.494 mW; setup fell 5.3 ps below
       the floor after routing, so the stage gained margins
     - +5.1
     - 0
     - +13.7 (FF)
     - 0
     - 0
     - 55,554
     - 7,256.8
   * - W4
     - d5fba87, clean clone
     - 4
     - stopped after the threshold recovery when the single 160 ps ceiling
       was replaced; its recovered database is B1's
     - +7.2
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 55,553
     - 7,823.2
   * - B1
     - W4's recovered database, stages of 5b2c093
     - 4
     - release 3.0's size recovery and fill, sign-off power 59.858 mW,
       standard cells 38.434 mW: the before column of release 3.1
     - +7.5
     - 0
     - +13.5 (FF)
     - 0
     - 0
     - 55,553
     - 7,748.7
   * - R7
     - 2168c33, design inputs of 2cd2cb9 (release 3.1)
     - 4
     - clean clone of dc5beca, size recovery again at e5837a0 and
       2cd2cb9, ``make gds views``, ``signoff run --record``, then ``make
       signoff`` SIGNOFF PASS with every own check, ``--release`` PASS
     - +4.4
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 55,553
     - 7,269.0
   * - R8
     - bc38f29, design inputs of 00ccffc (release 3.1.1)
     - 4
     - clean clone of 00ccffc with the SRAM's checks derated, ``make gds
       views``, ``signoff run --record``, then ``make signoff`` SIGNOFF PASS with every
       own check passing or held open by its row, ``--release`` PASS
     - +6.4
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 55,804
     - 7,286.4

Records
-------

- ``trial-placement.rst``: runs P0 to P2, the adder mapping and the choice of
  ``TAPS``.
- ``first-full-pass.rst``: run F1, from the clock tree to GDS and a whole
  sign-off run.
- ``closure.rst``: runs F2, C1 and F3, the clock slew, the scan enable in
  ``shift`` and the hold margin.
- ``views.rst``: the hand-off views of release 2.0.1, their timing models with
  early arcs against the routed block, and release 2.0's models beside them.
- ``power.rst``: runs W1, W4, B1 and R7, release 3.1's power sizing with
  the small sizes, its derivation, the families let in, the router's lines,
  the power by group, master and family before and after, the logic growth
  of release 3.0 and every target before and after; runs F6a, H1 and R6,
  release 3.0's power recovery.
- ``release.rst``: runs R1 to R6, ``make signoff`` on a clean clone of
  each release commit, runs F5 and R4, the sign-off of release 2.0.1, and
  run R5, release 2.1, run R6, release 3.0, run R7, release 3.1, and run
  R8, release 3.1.1, with the setup ECO tried on R8's database.
- ``eco2.rst``: runs X1 to X3 and E2, the release 2.1 ECO in metal only,
  the spare cells used, the clock leaves and chains of the new flops, what
  failed on the way, and the figures before and after.
- ``eco1.rst``: run E1, the release 1.1 ECO, what failed on the way, and the
  figures before and after. The ECO's scripts are in commit 4b3c6e1.
- ``speed-grade.rst``: runs T0, T1 and F4, release 2.0 at 0.833 ns, the path
  classes that failed, their fixes, the tree-pin slew and the first full pass.
