Runs
====

Each run that decided something has a record here. Figures name the run and
the commit that made them. Stage is the furthest stage reached; timing is
setup and hold slack (ps) at SS unless marked, with ideal clocks before the
clock tree and from sign-off's own extraction once routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - s1
     - 14cf75d
     - synthesis at 4, 8, 12 and 16 banks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,293 to 7,504
   * - c1
     - ef1c0f6
     - global placement, landing checks
     - +72.9
     - 0
     - -6.9
     - not routed
     - not routed
     - 9,022 placed
   * - r1
     - 2a574d5
     - GDS, whole sign-off
     - +20.9
     - 0
     - +12.6 (FF)
     - 0
     - 123 (M6.W.2)
     - 10,052 placed
   * - r2
     - aeecdab
     - GDS, ir and power (whole run stopped)
     - +14.5 (flow)
     - 0
     - +15.3 (FF, flow)
     - 0
     - not run
     - about 10,050 placed
   * - r3
     - ba35cfe
     - GDS, whole sign-off from a clean checkout
     - +61.1
     - 0
     - +12.2 (FF)
     - 0
     - 0
     - 10,024 placed
   * - r4
     - ea7647e
     - GDS, whole sign-off from a clean checkout, SIGNOFF PASS
     - +52.6
     - 0
     - +14.3 (FF)
     - 0
     - 0
     - 10,036 placed
   * - f1
     - b85642b
     - final drop, GDS, whole sign-off in place
     - +37.5
     - 0
     - +12.6 (FF)
     - 0
     - 0
     - 12,142 placed
   * - r5
     - f0a9e68
     - both revisions, GDS, whole sign-offs from a clean checkout, SIGNOFF PASS for each
     - +52.6, +37.5 (final drop)
     - 0
     - +14.3, +12.6 (FF)
     - 0
     - 0
     - 10,036 and 12,142 placed
   * - f2
     - 7af8a45
     - final drop with the R17 fix, GDS, whole sign-off in place, SIGNOFF PASS
     - +80.3
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 12,193 placed
   * - k0
     - e4a2c96
     - run r5's flow again on its placement, GDS in place, reference
     - +47.7 (flow)
     - 0
     - +15.3 (FF, flow)
     - 3 edges
     - 0 (flow)
     - 10,238 routed with taps
   * - k1
     - 72a6709
     - base, fine gates as leaves and the skew window, GDS in place, timing checks
     - +57.7
     - 0
     - +14.8 (FF)
     - 1 edge
     - 0 (flow)
     - 9,923 routed with taps
   * - k2
     - 72a1210
     - base, ICGx4 gates of up to twelve registers, whole sign-off in place
     - +53.3
     - 0
     - +12.6 (FF)
     - 1 edge
     - 0
     - 9,458 placed
   * - k3
     - 22938c8
     - final drop with the R20 fix and k2's flow, GDS in place, flow timing
     - +42.9 (flow)
     - 0
     - +14.0 (FF, flow)
     - 15 edges
     - 0 (flow)
     - 11,866 routed with taps
   * - r6
     - 6f92bb1, recorded in 92f28ec
     - both revisions, GDS, whole sign-offs from a clean checkout, SIGNOFF PASS for each, release runs
     - +53.3, +52.9 (final drop)
     - 0
     - +12.6, +12.4 (FF)
     - 1 and 15 edges
     - 0
     - 9,458 and 11,665 placed
   * - v1
     - 347b663
     - timing models of both revisions read back at a one-instance top against the flat layouts of r6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r7
     - c92c633
     - release 1.0.1: both revisions from a clean checkout, whole sign-offs, views with read-back, release runs
     - +53.3, +52.9 (final drop)
     - 0
     - +12.6, +12.4 (FF)
     - 1 and 15 edges
     - 0
     - 9,458 and 11,665 placed
   * - t1 to t11
     - in place, on the scripts between 694938a and 7961ee4
     - clock slew limit, macros' hang, scan chains by leaf, hold margins; base, final drop from t5
     - +50.2 to +72.4 (flow); t10 +56.1, +57.0 (final drop)
     - 0
     - t10 +10.9, +7.1 (FF)
     - not read
     - 0
     - not read
   * - r8
     - 9057453
     - clean checkout, stopped: base failed equivalence after the scan regrouping
     - +56.1
     - 0
     - +10.9 (FF)
     - not read
     - 0
     - 9,155 placed
   * - r9
     - 7961ee4, recorded in ae29563
     - release 1.1: both revisions from a clean checkout, whole sign-offs, hold breakdown, release runs
     - +58.8, +45.1 (final drop)
     - 0
     - +8.3, +9.7 (FF)
     - 1 and 22 edges
     - 0
     - 9,175 and 11,412 placed
   * - r10
     - 598d008
     - first stepping with spares: both revisions from a clean checkout, whole sign-offs, before the metal change
     - +56.4, +64.4 (final drop)
     - 0
     - +7.6, +6.5 (FF)
     - not read
     - 0
     - 9,338 and 11,573 placed
   * - r11
     - 0c5661d, recorded in 785c570
     - release 1.2: the first stepping, EVT_MASK made on it in metal, the final drop anew; whole sign-offs, views, release runs
     - +58.6, +64.6 (final drop)
     - 0
     - +7.6, +7.8 (FF)
     - not read
     - 0
     - 9,338 and 11,539 placed
   * - g0
     - ae28a56 with the release 1.2 tree and spares
     - 1.0 GHz grade, trial of the unchanged flow: GDS, whole sign-off
     - +16.0
     - 0
     - +5.1 (FF)
     - not read
     - 0
     - 9,377 placed
   * - a1, a2
     - ae28a56
     - tree aimed at 54 ps from the placements of the grade and of the base: GDS, flow's extraction
     - +29.7, +47.8 (flow)
     - 0
     - +7.3, +8.2 (FF, flow)
     - not read
     - not run
     - not read
   * - g1
     - ae28a56
     - 1.0 GHz grade, tree aimed at 54 ps, spare scan flops: GDS, whole sign-off, our own checks
     - +36.4
     - 0
     - +4.3 (FF)
     - not read
     - 0
     - 9,451 placed
   * - g2
     - 0258b33
     - 1.0 GHz grade, clock buffers sized up at the ECO stage: GDS, whole sign-off, our own checks, views
     - +37.3
     - 0
     - +4.3 (FF)
     - not read
     - 0
     - 9,446 placed
   * - f3
     - 0258b33
     - final drop laid out again with the tree aim: GDS, whole sign-off, our own checks
     - +58.6
     - 0
     - +4.1 (FF)
     - not read
     - 0
     - 11,621 placed
   * - r12
     - a1c268d, recorded in 82db267
     - release 1.3: the first stepping and the changed base as in r11, the final drop again with the tree aim, the 1.0 GHz grade; whole sign-offs, views, release runs
     - +58.6, +58.6 (final drop), +37.3 (grade, 1.000 ns)
     - 0
     - +7.6, +4.1, +4.3 (FF)
     - not read
     - 0
     - 9,338, 11,621 and 9,446 placed
   * - e0
     - 089b645 with the outline setting
     - eight-bank derivative, first trial at 183.816 um wide: through routing (record e0 to e2)
     - +10.3 (global routes, flow's own)
     - 0
     - n/a
     - 2 edges by 1 track before repair
     - 267 router violations on M4 at the ring pointer macro's pins
     - 7,380 placed
   * - e1
     - 089b645 with the outline setting
     - eight-bank derivative at 183.924 um wide: GDS; synthesis of the final drop at eight banks
     - +52.6 (flow's own)
     - 0
     - +9.9 (FF, flow's own)
     - 2 edges by 1 track before repair, none after
     - 0
     - 7,625 placed
   * - e2
     - 18b6bb9, own checks 996e775
     - eight-bank derivative, the layout of e1 with its cases: whole sign-off, our own checks, views, loop table
     - +57.5
     - 0
     - +9.2 (FF)
     - as e1
     - 0
     - 7,625 placed
   * - r13
     - 241d23e, recorded in 7e8285e
     - release 1.4: the first stepping, the changed base, the final drop and the grade as in r12, the eight-bank derivative as in e2; whole sign-offs, views read back at SS, TT and FF, loop table, release runs
     - +58.6, +58.6 (final drop), +37.3 (grade, 1.000 ns), +57.5 (derivative)
     - 0
     - +7.6, +4.1, +4.3, +9.2 (FF)
     - not read
     - 0
     - 9,338, 11,621, 9,446 and 7,625 placed
   * - n4
     - f5ccd03
     - refusal rate of new groups on the RTL at sixteen and eight banks, 100,000 cycles (record n4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - e3
     - e307303 with the drop's sources, cases and configuration of 104efdc
     - eight-bank derivative's final drop on the derivative's outline: GDS, whole sign-off, our own checks, views, path classes, loop table (record e3)
     - +31.4
     - 0
     - +10.3 (FF)
     - 5 edges by 1 track before repair, 3 after
     - 0
     - 9,527 placed
   * - r14
     - 104efdc, recorded in 2281e92
     - release 1.5: the first stepping, the changed base, the final drop, the grade and the derivative as in r13, the derivative's final drop as in e3; whole sign-offs, views read back at SS, TT and FF, loop table of all five, release runs
     - +58.6, +58.6 (final drop), +37.3 (grade, 1.000 ns), +57.5 (derivative), +31.4 (derivative's final drop)
     - 0
     - +7.6, +4.1, +4.3, +9.2, +10.3 (FF)
     - not read
     - 0
     - 9,338, 11,621, 9,446, 7,625 and 9,527 placed
   * - u1
     - 93695f8
     - the ingest bench's seed-3 failure traced on a waveform, the table command gap proved, the unit benches at both bank counts and at 20 seeds (record u1)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - e4
     - 64f6833
     - ECO stage sizes clock gates: the derivative and the derivative's final drop laid out again (record e4)
     - +54.8 (derivative, in r16)
     - 0
     - +9.2 (FF)
     - not read
     - 0
     - 7,625 placed
   * - x1
     - 4c510cf
     - the 15-entry close pool made on the final drop's routed layout, the local way (record x1)
     - +56.8 (in r16)
     - 0
     - +3.9 (FF)
     - not read
     - 0
     - 11,576 placed
   * - x2
     - 4c510cf
     - the 15-entry close pool made on the eight-bank final drop's routed layout, the second way (record x2)
     - +41.4 (in r16)
     - 0
     - +3.9 (FF)
     - not read
     - 0
     - 9,510 placed
   * - r15
     - 60261f6
     - clean-checkout sign-off of all five, stopped after the final drop's own checks: the late change had held five clock gates open and our own skew check found 56 flops without a clock arrival (fixed in 4c510cf)
     - +58.6 (base), +51.2 (final drop)
     - 0
     - +7.6, +4.6 (FF)
     - not read
     - 0
     - n/a
   * - r16
     - 4c510cf, recorded in 81fa8f0
     - release 1.6: the first stepping, the changed base, the final drop's layout and the grade as in r14, the final drops with their late changes (x1, x2), the derivative as in e4; whole sign-offs, views read back at SS, TT and FF, loop table of all five, release runs
     - +58.6, +56.8 (final drop), +37.3 (grade, 1.000 ns), +54.8 (derivative), +41.4 (derivative's final drop)
     - 0
     - +7.6, +3.9, +4.3, +9.2, +3.9 (FF)
     - not read
     - 0
     - 9,338, 11,576, 9,446, 7,625 and 9,510 placed
   * - r17
     - 2d1e42f and c8ab79a, recorded in 633a414
     - release 1.7: every configuration laid out again after the window bound and the reset copies (W1, W2), the late changes made again on the new final drops, the slew stage on the grade and the derivative; whole sign-offs, views read back at SS, TT and FF, loop table of all five, release runs
     - +67.2, +72.6 (final drop), +30.5 (grade, 1.000 ns), +42.7 (derivative), +53.6 (derivative's final drop)
     - 0
     - +7.7, +7.9, +7.6, +9.7, +10.1 (FF)
     - not read
     - 0
     - 9,392, 11,608, 9,457, 7,585 and 9,466 placed
