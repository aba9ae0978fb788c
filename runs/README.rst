Runs
====

One row per run that decided something. Setup slack is at SS with 5% OCV
and 35 ps of uncertainty; before the clock tree it is taken with ideal
clocks and placement parasitics. Overflow is the global router's count of
congested cells (estimate after placement) or its overflow before detailed
routing. From Release 2.0 on it is the number of tracks by which gcell
edges exceed the capacity that the router plans with, three quarters of
each layer's tracks, when detailed routing starts. "None short" means that
every such edge still had free tracks of its full capacity, which the
router requires before it hands over: the detailed router then uses part
of the quarter held in reserve there, and each of these runs finished
detailed routing with no violation. Release 2.0's rows give the count of
the first global route (87 tracks on 83 edges in the closing run), which
the repair's incremental route brought to 80 tracks on 79 edges before
detailed routing. Release 2.1's rows give the count after the repair.
DRC counts the kit deck's markers in sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 9 12 11 9 8 9 8 18

   * - run
     - commit
     - stage reached
     - WNS func / mbist (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `lanes`_
     - 0d8f886
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 68,797 to 61,877 logic cells for LANES 8 to 6
   * - `trial_place`_
     - 0d8f886
     - detailed placement
     - +108.2 / +108.2
     - 0
     - not timed
     - 15
     - not run
     - core 41,716 um2, 59.2%
   * - `first_pass`_ (run 4)
     - f975610
     - GDS, whole sign-off
     - +103.4 / +103.4
     - 0
     - +5.3 at FF
     - 0
     - 401 (grid vias)
     - core 41,716 um2, 61.2%
   * - `first_pass`_ (frozen outline)
     - 663a15c
     - GDS
     - +86.2 (router's extraction)
     - 0
     - +4.1 at FF
     - 0
     - not run
     - core 45,292 um2, 56.2%
   * - `signoff_pass`_
     - a9cea8a
     - GDS, SIGNOFF PASS
     - +103.7 / +103.7
     - 0
     - +5.9 at FF
     - 0
     - 0
     - core 45,291 um2, 55.5%
   * - `closing`_
     - 8e50ed2
     - GDS and views, SIGNOFF PASS from a clean checkout
     - +103.7 / +103.7
     - 0
     - +5.9 at FF
     - 0
     - 0
     - core 45,291 um2, 55.5%
   * - `release`_
     - 8e50ed2
     - release run on the closing build, SIGNOFF PASS
     - +103.7 / +103.7
     - 0
     - +5.9 at FF
     - 0
     - 0
     - core 45,291 um2, 55.5%
   * - `units`_
     - 8e50ed2, 572526f
     - synthesis with kept hierarchy
     - 
     - 
     - 
     - 
     - 
     - 69,500 and 54,273 logic cells by unit
   * - `closing_1_1`_ (hold margin 5 and 15 ps)
     - e310741
     - routed, the flow's own timing
     - +121.8 and +122.6 (func)
     - 0
     - +6.4 and +12.9 at FF
     - 0
     - not run
     - core 45,291 um2, 50.6% and 51.2%
   * - `closing_1_1`_ (first closing)
     - 5c4af28
     - GDS and views, SIGNOFF PASS from a clean checkout, release run PASS
     - +113.9 / +113.9
     - 0
     - +13.0 at FF
     - 0
     - 0
     - core 45,291 um2, 50.7%
   * - `closing_1_1`_ (outputs hold 30 ps)
     - 68199b1
     - GDS, SIGNOFF FAIL on ``rebuilt`` alone (chain map not yet committed)
     - +110.6 / +110.6
     - 0
     - +13.6 at FF
     - 0
     - 0
     - core 45,291 um2, 50.7%
   * - `closing_1_1`_
     - 2e14288
     - GDS and views, SIGNOFF PASS from a clean checkout
     - +110.6 / +110.6
     - 0
     - +13.6 at FF
     - 0
     - 0
     - core 45,291 um2, 50.7%
   * - `closing_1_1`_ (release run)
     - 2e14288
     - release run on the closing build, SIGNOFF PASS
     - +110.6 / +110.6
     - 0
     - +13.6 at FF
     - 0
     - 0
     - core 45,291 um2, 50.7%
   * - `closing_1_2`_ (trial 0)
     - uncommitted
     - detailed placement
     - +24.8 / +24.8
     - 0
     - not timed
     - 1
     - not run
     - 54,826 logic cells (fanout limit in synthesis)
   * - `closing_1_2`_ (trial 1)
     - uncommitted
     - routed, the flow's own timing
     - +94.8 (func)
     - 0
     - +11.2 at FF
     - not read
     - not run
     - core 41,019 um2, 56.05%
   * - `closing_1_2`_ (trial 2)
     - uncommitted
     - routed, the flow's own timing
     - +98.5 (func)
     - 0
     - +11.8 at FF
     - not read
     - not run
     - core 41,019 um2, 55.97%
   * - `closing_1_2`_ (trial 3)
     - uncommitted
     - routed, sign-off slack and electrical
     - +100.6 / +100.6
     - 0
     - +11.0 at FF
     - 83
     - not run
     - core 41,019 um2, 55.62%
   * - `closing_1_2`_ (trial 4)
     - uncommitted
     - routed, sign-off slack and electrical
     - +98.5 / +98.5
     - 0
     - +11.6 at FF
     - not read
     - not run
     - core 41,019 um2, 55.50%
   * - `closing_1_2`_ (trial 5)
     - eaa30f9
     - GDS and views in the working build, SIGNOFF FAIL on ``record`` alone (figures not yet renewed)
     - +120.7 / +120.7
     - 0
     - +12.0 at FF
     - 72
     - 0
     - core 41,019 um2, 55.6%
   * - `closing_1_2`_
     - 34b0cc0
     - GDS and views, SIGNOFF PASS from a clean checkout
     - +120.7 / +120.7
     - 0
     - +12.0 at FF
     - 72
     - 0
     - core 41,019 um2, 55.6%
   * - `closing_1_2`_ (release run)
     - 34b0cc0
     - release run on the closing build, SIGNOFF PASS
     - +120.7 / +120.7
     - 0
     - +12.0 at FF
     - 72
     - 0
     - core 41,019 um2, 55.6%

   * - `eco1`_ (trial 5)
     - 9c1699b
     - ECO layout in the working build; sign-off's slack, electrical, frozen, rebuilt, equiv and rtl pass
     - +120.4 / +120.4
     - 0
     - +12.0 at FF
     - not read
     - not run
     - core 41,019 um2
   * - `eco1`_ (trial 7)
     - 70108fa
     - ECO layout in the working build; sign-off's layout, logic and timing checks pass, DRC included
     - +121.4 / +121.4
     - 0
     - +12.0 at FF
     - 34 tracks, left from the start
     - 0
     - core 41,019 um2, 55.70%
   * - `eco1`_
     - 324a44a
     - Release 1.2 and ECO 1, GDS and views, SIGNOFF PASS for both from a clean checkout
     - +121.4 / +121.4
     - 0
     - +12.0 at FF
     - 34 tracks, left from the start
     - 0
     - core 41,019 um2, 55.7%
   * - `eco1`_ (release run)
     - 324a44a
     - release run of the ECO's configuration on the closing build, SIGNOFF PASS
     - +121.4 / +121.4
     - 0
     - +12.0 at FF
     - 34 tracks, left from the start
     - 0
     - core 41,019 um2, 55.7%
   * - `closing_1_4`_ (trial c)
     - 5921b48 (working build)
     - respin with spares and the fix stage on the router's extraction; sign-off's slack and electrical
     - +128.6 / +128.6
     - 0
     - +14.6 at FF
     - not read
     - not run
     - core 41,019 um2, 55.96% without spares
   * - `closing_1_4`_ (trial g)
     - fafd27a (working build)
     - whole sign-off in the working build, only ``rebuilt`` failed (chain map not yet committed)
     - +132.0 / +132.0
     - 0
     - +14.8 at FF
     - 132 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with
   * - `closing_1_4`_
     - fafd27a
     - Release 1.4, GDS and views, SIGNOFF PASS from a clean checkout
     - +132.0 / +132.0
     - 0
     - +14.8 at FF
     - 132 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with
   * - `closing_1_4`_ (release run)
     - fafd27a
     - release run on the closing build, SIGNOFF PASS
     - +132.0 / +132.0
     - 0
     - +14.8 at FF
     - 132 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with

   * - `eco2`_ (working build)
     - 91d64e4 (working build)
     - Release 1.4 and ECO 2, whole sign-off of the ECO, only ``record`` failed (no row yet)
     - +130.8 / +130.8
     - 0
     - +14.8 at FF
     - 29 nets routed, every other wire held
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with
   * - `eco2`_ (first clean run)
     - cf0cff2
     - Release 1.4 SIGNOFF PASS; the ECO's sign-off stopped at ``design``, as its rule did not build the patched copy in a clean checkout
     - +132.0 / +132.0
     - 0
     - +14.8 at FF
     - 
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with
   * - `eco2`_
     - afd0208
     - Release 1.4 and ECO 2 (Release 1.5), GDS and views, SIGNOFF PASS for both from a clean checkout
     - +130.8 / +130.8
     - 0
     - +14.8 at FF
     - 29 nets routed, every other wire held
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with
   * - `eco2`_ (release run)
     - afd0208
     - release run of the ECO's configuration on the closing build, SIGNOFF PASS
     - +130.8 / +130.8
     - 0
     - +14.8 at FF
     - 29 nets routed, every other wire held
     - 0
     - core 41,019 um2, 55.7% without spares, 55.9% with
   * - `closing_2_0`_ (measurement)
     - f19dd2e (Release 1.5 layout)
     - Release 1.5's final layout timed at 1.0 ns, sign-off's slack check
     - -119.2 / -119.2
     - -59,930 / -56,180
     - +14.8 at FF
     - 
     - 
     - core 41,019 um2, 55.7% without spares
   * - `closing_2_0`_ (trial 1)
     - c9ae38e
     - synthesis at 1.0 ns, flow of Release 1.5; sign-off's slack and electrical
     - +63.9 / +63.9
     - 0
     - +14.9 at FF
     - 110 tracks over the router's reserve, none short
     - not run (flow's check 0)
     - core 41,019 um2, 56.10% without spares
   * - `closing_2_0`_ (trial 2)
     - c9ae38e with the margin of df16d7c (working build)
     - repair on global routes at 30 ps; sign-off's slack and electrical
     - +39.3 / +39.3
     - 0
     - +14.9 at FF
     - 110
     - not run (flow's check 0)
     - core 41,019 um2, 55.89% without spares
   * - `closing_2_0`_ (trial 3)
     - df16d7c
     - new spare groups; flow's own extraction only
     - +52.7 (flow)
     - 0
     - +15.1 at FF (flow)
     - 69
     - not run (flow's check 0)
     - core 41,019 um2, 56.02% without spares
   * - `closing_2_0`_ (trial 4)
     - 9683577
     - repair after the tree at 0 ps; sign-off's slack
     - +47.4 / +47.4
     - 0
     - +14.7 at FF
     - 72
     - not run (flow's check 0)
     - core 41,019 um2, 55.95% without spares
   * - `closing_2_0`_ (trial 5)
     - 02c977f
     - reset and scan budgets at 500 ps; sign-off's slack and electrical
     - +55.7 / +55.7
     - 0
     - +14.8 at FF
     - 87
     - not run (flow's check 0)
     - core 41,019 um2, 55.86% without spares
   * - `closing_2_0`_
     - a68b09f
     - Release 2.0, GDS and views, SIGNOFF PASS from a clean checkout
     - +55.7 / +55.7
     - 0
     - +14.8 at FF
     - 87 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.86% without spares, 56.04% with
   * - `closing_2_0`_ (release run)
     - a68b09f
     - release run on the closing build, SIGNOFF PASS
     - +55.7 / +55.7
     - 0
     - +14.8 at FF
     - 87 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.86% without spares, 56.04% with
   * - `closing_2_1`_ (trial 1)
     - 05a35c3
     - memory clock gates as synthesized (ICGx2 LVT, test enable on ``scan_en``), taps in the channels' mouths; sign-off without its report
     - +59.3 / +59.3
     - 0
     - +13.1 at FF
     - 32 tracks over the router's reserve, none short
     - not run (flow's check 0)
     - core 41,019 um2, 56.15% without spares (over 56%)
   * - `closing_2_1`_ (trial 2)
     - 05a35c3 with the SLVT ICGx4 (working build)
     - gates swapped to the SLVT ICGx4; flow only
     - +20.5 (flow)
     - 0
     - +13.9 at FF (flow)
     - not read
     - not run (flow's check 0)
     - not read
   * - `closing_2_1`_ (trial 3)
     - 6b4792d with the SLVT ICGx4 (working build)
     - test enables tied low; flow only
     - +36.0 (flow)
     - 0
     - +15.1 at FF (flow)
     - 148 tracks over the router's reserve, none short
     - not run (flow's check 0)
     - core 41,019 um2, 56.38% without spares (over 56%), register skew 58.8 ps at FF
   * - `closing_2_1`_ (trial 4)
     - 6b4792d with the gates on the tree nets (working build)
     - no tap, gates on the tree nets; flow only
     - -7.4 (flow)
     - -11.3 (flow)
     - +15.1 at FF (flow)
     - 165 tracks over the router's reserve, none short
     - not run (flow's check 0)
     - core 41,019 um2, 56.60% without spares (over 56%), register skew 59.5 ps at FF
   * - `closing_2_1`_ (trial 5)
     - 6b4792d with the SLVT ICGx4 (working build)
     - trial 3 again in another folder; same final DEF
     - (+36.0, flow)
     - 0
     - +15.1 at FF (flow)
     - 148 tracks over the router's reserve, none short
     - not run (flow's check 0)
     - as trial 3
   * - `closing_2_1`_ (trial 6)
     - 44dd489
     - tap beside the driver of its tree net; rehearsal sign-off of both parts
     - +67.3 / +67.3
     - 0
     - +10.8 at FF
     - 159 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.95% without spares
   * - `closing_2_1`_ (trial 7)
     - 44dd489 with 50 rounds for the global router (working build)
     - global route only, then stopped: same 167 tracks after six rounds, setting not kept
     - 
     - 
     - 
     - 167 tracks over the router's reserve, none short
     - not run
     - as trial 6
   * - `closing_2_1`_
     - b4b4a6b
     - Release 2.1, GDS and views, SIGNOFF PASS for both parts from a clean checkout; views checks fail on one arc of ``rst_n``
     - +67.3 / +67.3 (1.0 ns), +317.3 / +317.3 (1.25 ns)
     - 0
     - +10.8 at FF
     - 159 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.95% without spares, 56.13% with
   * - `closing_2_1`_ (release runs)
     - b4b4a6b
     - release run of each part on the closing build, SIGNOFF PASS
     - +67.3 / +67.3 (1.0 ns), +317.3 / +317.3 (1.25 ns)
     - 0
     - +10.8 at FF
     - 159 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.95% without spares, 56.13% with
   * - `closing_2_2`_ (views trace)
     - c1538cf on the Release 2.1 build (working build)
     - timing model written with joint inputs timed one at a time; views checks of both parts pass (largest difference 0.45 ps, integration 0.85 ps)
     - 
     - 
     - 
     - 
     - 
     - Release 2.1's layout
   * - `closing_2_2`_
     - d03d1ef
     - clean checkout to GDS, SIGNOFF PASS for both parts with the record renewed, every own check and views check passing, exit 0; final DEF equal to Release 2.1's
     - +67.3 / +67.3 (1.0 ns), +317.3 / +317.3 (1.25 ns)
     - 0
     - +10.8 at FF
     - 159 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.95% without spares, 56.13% with
   * - `closing_2_2`_ (BIST power)
     - d03d1ef, on the closing build
     - ``make bist-power``: power and drop checks on the BIST alone, both parts; 138.68 and 126.72 mW, drop at most 0.93%
     - 
     - 
     - 
     - 
     - 
     - 
   * - `closing_2_2`_ (release runs)
     - d03d1ef
     - release run of each part on the closing build, SIGNOFF PASS for both (31 passed each, record 21 of 21)
     - +67.3 / +67.3 (1.0 ns), +317.3 / +317.3 (1.25 ns)
     - 0
     - +10.8 at FF
     - 159 tracks over the router's reserve, none short
     - 0
     - core 41,019 um2, 55.95% without spares, 56.13% with
   * - `part_package`_
     - 6400301 to 8e6f112
     - released flow to the final layout, equivalence
     - as Release 2.2
     - 
     - 
     - 
     - 
     - final DEF equal to Release 2.2's
   * - `part_package`_ (released sign-off)
     - 5f277aa
     - ``make signoff`` from a clean clone, SIGNOFF PASS for both released parts, exit 0
     - +67.3 / +67.3 (1.0 ns), +317.3 / +317.3 (1.25 ns)
     - 0
     - +10.8 at FF
     - as Release 2.2
     - 0
     - core 41,019 um2, 55.95% without spares, 56.13% with
   * - `derivative_floorplan`_ (first placement)
     - 8e6f112
     - detailed placement, trial outline
     - -176.1 / -145.4
     - -75,424
     - 
     - 153 tracks over the plan, none short
     - 
     - core 51,751 um2, 54.93% without spares
   * - `derivative_first_pass`_ (trial outline)
     - 8e6f112
     - sign-off of both parts, every mode; FAIL on slack (grade) and record
     - -23.6 / -23.6 (1.0 ns), +226.4 (1.25 ns)
     - -44.1 (1.0 ns)
     - +14.8 at FF
     - 294 tracks over the reserve, none short
     - 0
     - core 51,751 um2, 56.82% without spares
   * - `derivative_first_pass`_ (frozen outline)
     - b756de7
     - sign-off of both parts, every mode; FAIL on slack (grade), PASS (part)
     - -26.6 / -26.6 (1.0 ns), +223.4 (1.25 ns)
     - -49.0 (1.0 ns)
     - +14.6 at FF
     - 199 tracks over the reserve, none short
     - 0
     - core 52,512 um2, 55.96% without spares, 56.13% with
   * - `derivative_closure`_ (trials A to F)
     - 9e27c87 to 14f4d7a
     - flow to the final layout; A and D to sign-off
     - flow: -26.8 (first layout), +8.7 (A), +45.4 (D), +50.3 (F); sign-off +9.2 (A), +47.9 (D)
     - 
     - +14.6 at FF (D)
     - 1,462 tracks over the reserve (A), 362 (D)
     - 0 (D)
     - placement -266.6 (A), -149.6 (D, F)
   * - `derivative_closure`_ (closing run)
     - 14f4d7a
     - ``make signoff-8k`` from a clean checkout, both parts, every mode; SIGNOFF PASS (both)
     - +51.0 / +51.0 (1.0 ns), +301.0 (1.25 ns)
     - 0
     - +15.7 at FF
     - 301 tracks over the reserve, none short
     - 0
     - core 52,512 um2, 55.90% without spares, 56.09% with
   * - `derivative_closure`_ (released parts)
     - b4e9da6
     - ``make signoff`` from a clean checkout; SIGNOFF PASS (both released parts), final DEF Release 2.2's
     - as Release 2.2
     - 
     - as Release 2.2
     - as Release 2.2
     - 0
     - as Release 2.2
   * - `reset_fix`_ (trials)
     - f7fa57b and variants
     - final, flow timing; own utilization check
     - +27.3 to +57.4 (released die), +15.3 to +50.3 (derivative)
     - 0
     - +14.9 to +16.1 at FF
     - 
     - 
     - 55.84% to 56.22% without spares
   * - `reset_fix`_ (released die)
     - ee192dc
     - ``make signoff`` from a clean checkout, both parts, every mode; SIGNOFF PASS (both)
     - +44.8 / +44.8 (1.0 ns), +294.8 (1.25 ns)
     - 0
     - +14.8 at FF
     - 75 tracks over the reserve, none short
     - 0
     - core 41,019 um2, 55.96% without spares, 56.13% with
   * - `reset_fix`_ (derivative)
     - ee192dc
     - ``make signoff-8k`` from a clean checkout, both parts, every mode; SIGNOFF PASS (both)
     - +26.8 / +26.8 (1.0 ns), +276.8 (1.25 ns)
     - 0
     - +15.3 at FF
     - 644 tracks over the reserve, none short
     - 0
     - core 52,512 um2, 55.90% without spares, 56.08% with

.. _lanes: lanes.rst
.. _trial_place: trial_place.rst
.. _first_pass: first_pass.rst
.. _signoff_pass: signoff_pass.rst
.. _closing: closing.rst
.. _release: release.rst
.. _units: units.rst
.. _closing_1_1: closing_1_1.rst
.. _closing_1_2: closing_1_2.rst
.. _eco1: eco1.rst
.. _closing_1_4: closing_1_4.rst
.. _eco2: eco2.rst
.. _closing_2_0: closing_2_0.rst
.. _closing_2_1: closing_2_1.rst
.. _closing_2_2: closing_2_2.rst
.. _part_package: part_package.rst
.. _derivative_floorplan: derivative_floorplan.rst
.. _derivative_first_pass: derivative_first_pass.rst
.. _derivative_closure: derivative_closure.rst
.. _reset_fix: reset_fix.rst
