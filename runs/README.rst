Runs
====

One row for each run that reached a stage worth recording. Timing is setup
and hold slack at the slow and fast corners, in ps, with 5% derates and the
locked uncertainty. Figures marked (est.) come from the flow's own placement
or routing estimates, (so) from the sign-off command, and (table) from the
hold table on sign-off's extraction. Every figure that rests
on the SRAM's typical-only view is an estimate. Area is standard cells and
banks, in um2. Wall time and peak memory are for the stage named.
``signoff.csv`` holds the main figures of the last whole sign-off run, as
``signoff run --record`` wrote them.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - area
     - wall, memory
     - record
   * - R1
     - first full RTL
     - placement
     - +66.7 (est.)
     - 0
     -
     -
     -
     - 74,228 synth, 79,630 placed
     - 19,636
     - synth 48 s 1.4 GB, place 37 s 1.3 GB
     - ``r01_first_placement.rst``
   * - R2
     - first full RTL at one, two and three cells
     - synthesis
     -
     -
     -
     -
     -
     - 69,990, 74,025, 78,606
     -
     -
     - ``r02_cell_count.rst``
   * - R6
     - after scan fixes
     - placement
     - +37.7 (est.)
     - 0
     -
     -
     -
     - 73,922 synth, 79,529 placed
     - 19,415
     - synth 70 s 1.4 GB, place 28 s 1.0 GB
     - ``r06_scan_and_equivalence.rst``
   * - R9
     - bank register regions
     - placement
     - +43.7 (est.)
     - 0
     -
     -
     -
     - 74,025 synth, 80,119 placed
     - 19,420
     - synth 72 s 1.4 GB, place 72 s 1.0 GB
     - ``r09_bank_regions.rst``
   * - R10
     - as delivered, one cell
     - GDS, whole sign-off
     - +23.2 (so)
     - 0
     - +2.7 (so)
     - 0
     - 0
     - 67,469 synth, 80,244 placed
     - 13,327 cells, 5,618 banks
     - to GDS 6 min 50 s 4.8 GB, sign-off 43 min 10.3 GB
     - ``r10_first_signoff.rst``
   * - R11
     - as delivered, names fixed
     - GDS, whole sign-off OPEN
     - +23.2 (so)
     - 0
     - +2.7 (so)
     - 0
     - 0
     - 67,469 synth, 80,244 placed
     - 13,327 cells, 5,618 banks
     - to GDS 10 min 57 s 4.8 GB, sign-off 56 min 10.7 GB
     - ``r11_signoff.rst``
   * - R12
     - review fixes, solver at one term a cycle
     - GDS, make signoff, FAIL
     - +54.1 (so)
     - 0
     - +3.8 (so)
     - 0
     - 0
     - 70,518 synth, 88,510 placed
     - 14,468 cells, 5,618 banks
     - to GDS 8 min 4.9 GB, sign-off 77 min
     - ``r12_clean_signoff.rst``
   * - R13
     - as R12, bench and lists fixed
     - GDS, make signoff, OPEN
     - +54.1 (so)
     - 0
     - +3.8 (so)
     - 0
     - 0
     - 70,518 synth, 88,510 placed
     - 14,468 cells, 5,618 banks
     - to GDS 7 min 4.9 GB, sign-off 76 min
     - ``r13_clean_signoff.rst``
   * - R14
     - scaling registers trimmed, outline frozen again
     - GDS, sign-off slack and electrical
     - +104.4 (so)
     - 0
     - +4.5 (so)
     - 1 edge with free tracks
     - 0
     - 70,804 synth, 88,185 placed
     - 14,600 cells, 5,618 banks
     - to GDS about 12 min 5.8 GB, slack and electrical 13 min
     - ``r14_new_outline.rst``
   * - R15
     - as R14c, clean checkout of 78e1a8e
     - GDS, make signoff, PASS
     - +104.4 (so)
     - 0
     - +4.5 (so)
     - 1 edge with free tracks
     - 0
     - 70,796 synth, 88,177 placed
     - 14,457 cells, 5,618 banks
     - to GDS about 8 min 5.8 GB, make signoff 54 min
     - ``r15_signoff.rst``
   * - R16
     - release 1.0, clean checkout of b5120ce
     - GDS, make signoff with the release bars, PASS
     - +104.4 (so)
     - 0
     - +4.5 (so)
     - 1 edge with free tracks
     - 0
     - 70,796 synth, 88,177 placed
     - 14,457 cells, 5,618 banks
     - make signoff 47 min
     - ``r16_release.rst``
   * - R17a
     - as R16, chains along the tree, banks on a buffer
     - GDS, sign-off slack
     - +86.6 (so)
     - 0
     - +4.8 (so)
     -
     -
     - 70,796 synth
     -
     - to GDS about 6 min
     - ``r17_hold_padding.rst``
   * - R17b
     - R17a, bank hold target 20 ps, setup repairs after the tree at 100 ps
     - GDS, flow timing only
     - +117.7 (est.)
     - 0
     -
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17c
     - R17a, bank hold target 20 ps, setup repairs after the tree at 100 ps
     - GDS, sign-off slack and IR, clock check fails
     - +123.6 (so)
     - 0
     - +5.0 (so)
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17d
     - R17c, tree skew bound 20 ps
     - ECO database, flow timing only
     - +101.8 (est.)
     - 0
     - +3.3 (est.)
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17e
     - R17c, placement and tree as 1.0
     - GDS, clock check fails
     - +115.2 (est.)
     - 0
     - +5.7 (table)
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17f
     - R17e, bank buffer by the feed net
     - tree stage, 297 cells at bank pins
     -
     -
     -
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17g
     - R17e, banks timed again in rounds
     - tree stage, stopped by its own check
     -
     -
     -
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17h
     - R17e, a two-buffer branch for each bank, three sizes
     - GDS, clock check and hold table
     - +129.1 (est.)
     - 0
     - +4.9 (table)
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R17i
     - R17e, a two-buffer branch for each bank
     - GDS, clock check and hold table
     - +121.0 (est.)
     - 0
     - +5.4 (table)
     -
     -
     - 70,796 synth
     -
     -
     - ``r17_hold_padding.rst``
   * - R18
     - as R17i, clean checkout of 3d210e4
     - GDS, make signoff, PASS
     - +133.9 (so)
     - 0
     - +5.4 (so)
     - 51 edges with free tracks
     - 0
     - 70,796 synth, 77,842 placed
     - 13,827 cells, 5,618 banks
     - make signoff 57 min
     - ``r18_signoff.rst``
   * - R19
     - release 1.1, clean checkout of 568725c
     - GDS, make signoff with the release bars, PASS
     - +133.9 (so)
     - 0
     - +5.4 (so)
     - 51 edges with free tracks
     - 0
     - 70,796 synth, 77,842 placed
     - 13,827 cells, 5,618 banks
     - make signoff 53 min
     - ``r19_release.rst``
   * - R20a
     - as R18, LVT tree, RVT by slack at the tree stage, paths given back whole
     - tree stage, stopped by its own check at the 30 ps step
     -
     -
     -
     -
     -
     - 70,796 synth
     -
     - tree stage 3 min
     - ``r20_threshold_voltage.rst``
   * - R20b
     - R20a, cells given back by their own slack, swapped while timed
     - tree stage, stopped by hand in the first step
     -
     -
     -
     -
     -
     - 70,796 synth
     -
     - more than 4 min in one step
     - ``r20_threshold_voltage.rst``
   * - R20c
     - R20b, swaps first and timing after
     - detailed route, 2 violations at one flop pin
     - +92.5 (est.)
     - 0
     - +1.4 (est.)
     - 148 edges with free tracks
     - 2
     - 70,796 synth
     -
     - to detailed route about 9 min
     - ``r20_threshold_voltage.rst``
   * - R20d
     - R20c, SLVT to LVT as well, LVT bank branches
     - tree stage, stopped by hand
     -
     -
     -
     -
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20e
     - R20d, setup repair ahead of the step and again after it
     - tree stage, stopped by hand
     - +79.1 (est.)
     - 0
     - +5.2 (est.)
     -
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20f
     - R20e, chains by clock gate, second repair one cell at a time
     - ECO database, flow timing only
     - +34.0 (est.)
     - 0
     - +6.2 (est.)
     - 35 edges with free tracks
     - 0
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20g
     - R20f, two sites of padding on the row buffer's word registers
     - global route
     - +86.6 (est.)
     - 0
     - +0.9 (est.)
     - 2 edges with free tracks
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20h
     - R20f, three sites of padding
     - global route
     - +75.6 (est.)
     - 0
     - +0.8 (est.)
     - 3 edges with free tracks
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20i
     - R20g, routability-driven placement
     - global route
     - +71.5 (est.)
     - 0
     - +0.0 (est.)
     - 17 edges with free tracks
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20j
     - R20f, routability-driven placement, no padding
     - global route
     - +71.1 (est.)
     - 0
     - +2.0 (est.)
     - 13 edges with free tracks
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20k
     - R20g, SLVT back to LVT after the global route, ECO setup margin 55 ps
     - GDS, make signoff: record fails (figures moved), bank paths 215 ps, hold 3.2 ps
     - +62.6 (so)
     - 0
     - +3.2 (so)
     - 2 edges with free tracks
     - 0
     - 70,796 synth
     - 13,843 cells, 5,618 banks
     - to GDS about 10 min, make signoff 45 min
     - ``r20_threshold_voltage.rst``
   * - R20l
     - R20k, read register paths as bank paths
     - tree stage, stopped by a command that the layout tool lacks
     -
     -
     -
     -
     -
     - 70,796 synth
     -
     -
     - ``r20_threshold_voltage.rst``
   * - R20m
     - R20l mended, bank paths back to LVT after the repairs, ECO port hold margin 12 ps
     - GDS, flow timing and bank table
     - +56.5 (est.)
     - 0
     - +5.8 (est.)
     - 7 edges with free tracks
     - 0
     - 70,796 synth
     -
     - to GDS about 11 min
     - ``r20_threshold_voltage.rst``
   * - R21
     - as R20m, clean checkout of 6ad92fd
     - GDS, make signoff, PASS
     - +63.6 (so)
     - 0
     - +5.4 (so)
     - 7 edges with free tracks
     - 0
     - 70,796 synth, 78,514 placed
     - 13,821 cells, 5,618 banks
     - make signoff 53 min
     - ``r21_signoff.rst``
   * - R22
     - release 1.2, clean checkout of ef99797
     - GDS, make signoff with the release bars, PASS
     - +63.6 (so)
     - 0
     - +5.4 (so)
     - 7 edges with free tracks
     - 0
     - 70,796 synth, 78,514 placed
     - 13,821 cells, 5,618 banks
     - make signoff 53 min
     - ``r22_release.rst``
   * - R23
     - as R22, the compute period from one variable, the grade's settings file, chain tails found from the port
     - GDS, flow only, same DEFs as R21
     - +56.5 (est.)
     - 0
     - +5.8 (est.)
     - 7 edges with free tracks
     - 0
     - 70,796 synth
     -
     - to GDS about 8 min
     - ``r24_speed_grade.rst``
   * - R24a
     - 1.2 GHz grade, the block's settings
     - tree stage, stopped: a scan_out port behind an inverter pair
     - +76.1 (est., placement)
     - 0
     -
     -
     -
     - 72,154 synth, 78,518 at placement
     - 19,551 placed
     - synth 42 s, place 67 s
     - ``r24_speed_grade.rst``
   * - R24b
     - R24a, tails through buffers and inverters
     - tree stage, stopped: a scan_out buffer replaced by the repair
     - +76.1 (est., placement)
     - 0
     -
     -
     -
     - 72,154 synth
     -
     -
     - ``r24_speed_grade.rst``
   * - R24
     - R24b, tails back to the last buffer or inverter pair
     - GDS, sign-off (all but record), own checks
     - +61.8 (so)
     - 0
     - +5.8 (so)
     - 101 edges with free tracks (107 at first)
     - 0
     - 72,154 synth, 80,389 placed
     - 14,116 cells, 5,618 banks
     - tree stage 3 min 52 s, sign-off 42 min
     - ``r24_speed_grade.rst``
   * - R25
     - R24, the grade's bank paths at a 250 ps margin
     - GDS, sign-off (all but record), own checks, hand-off views
     - +61.5 (so)
     - 0
     - +6.0 (so)
     - 107 edges with free tracks (111 at first)
     - 0
     - 72,154 synth, 80,546 placed
     - 14,066 cells, 5,618 banks
     - sign-off 48 min, beside R26
     - ``r24_speed_grade.rst``
   * - R26
     - 1.0 GHz block, clean checkout of 31f581d, ``--record``
     - GDS, make signoff, PASS
     - +63.6 (so)
     - 0
     - +5.4 (so)
     - 7 edges with free tracks
     - 0
     - 70,796 synth, 78,514 placed
     - 13,821 cells, 5,618 banks
     - make signoff about 85 min, beside R25 and R28
     - ``r26_record.rst``
   * - R27a
     - 1.2 GHz grade, R25's settings, clean checkout of a739585, ``--record``
     - stopped by hand in the tree stage: R25's abstract differed from release 1.2's
     -
     -
     -
     -
     -
     - 72,154 synth
     -
     -
     - ``r24_speed_grade.rst``
   * - R27
     - R25 with the block's pins copied into the grade's floorplan
     - GDS and abstract, flow only
     - +55.0 (est.)
     - 0
     - +6.0 (est.)
     - 120 edges with free tracks (189 at first)
     - 0
     - 72,154 synth
     -
     - to GDS about 9 min
     - ``r24_speed_grade.rst``
   * - R28
     - 1.2 GHz grade, R27's settings, clean checkout of 0ca16d9, ``--record``
     - GDS, make signoff GRADE=1200, PASS
     - +60.2 (so)
     - 0
     - +5.0 (so)
     - 120 edges with free tracks (189 at first)
     - 0
     - 72,154 synth, 80,711 placed
     - 14,065 cells, 5,618 banks
     - make signoff about 70 min, beside R26
     - ``r26_record.rst``
   * - R29
     - release 1.3, 1.0 GHz block, clean checkout of a68badc, ``--release``
     - GDS, make signoff with the release bars, PASS
     - +63.6 (so)
     - 0
     - +5.4 (so)
     - 7 edges with free tracks
     - 0
     - 70,796 synth, 78,514 placed
     - 13,821 cells, 5,618 banks
     - make signoff 66 min, beside R30
     - ``r29_release.rst``
   * - R30
     - release 1.3, 1.2 GHz grade, clean checkout of a68badc, ``--release``
     - GDS, make signoff GRADE=1200 with the release bars, PASS
     - +60.2 (so)
     - 0
     - +5.0 (so)
     - 120 edges with free tracks (189 at first)
     - 0
     - 72,154 synth, 80,711 placed
     - 14,065 cells, 5,618 banks
     - make signoff 68 min, beside R29
     - ``r29_release.rst``
   * - R31a
     - 1.0 GHz block with 68 spare islands and a ring island
     - stopped in the tree stage: a spare flop had no output net for the chain stitch
     - +91.6 (est., placement)
     - 0
     -
     -
     -
     - 70,796 synth
     -
     - place 22 s
     - ``r31_spares.rst``
   * - R31b
     - R31a with the stitch mended
     - GDS, make signoff, PASS
     - +60.5 (so)
     - 0
     - +5.8 (so)
     - 3 edges with free tracks (12 at first)
     - 0
     - 70,796 synth, 79,135 placed (1,095 spares)
     - 13,978 cells, 5,618 banks
     - to GDS about 8 min, sign-off 67 min beside R32a
     - ``r31_spares.rst``
   * - R32a
     - 1.2 GHz grade with 60 spare islands and a ring island
     - GDS, make signoff GRADE=1200, PASS
     - +62.2 (so)
     - 0
     - +6.1 (so)
     - 204 edges with free tracks (344 at first)
     - 0
     - 72,154 synth, 81,391 placed (967 spares)
     - 14,152 cells, 5,618 banks
     - sign-off 65 min beside R31b
     - ``r31_spares.rst``
   * - R33a
     - metal revision 1 on R31b's base, steps by hand in a scratch folder
     - revision's DEF and GDS; sign-off in parts (bench and gatesim failed on the vectors' folder, stopped before
       power, ir, drc, coverage and mutants)
     - +55.1 (est.), revision's paths +242.5
     - 0
     - +6.1 (est.), revision's paths +50.0
     -
     - 0 (8 on the first route)
     - 53 cells on spares, 104 nets changed
     -
     - route session 25 s, whole stage about 3 min
     - ``r33_metal_eco.rst``
   * - R33b
     - make REVISION=1 from a clean clone of 0ed3129
     - revision's GDS, same DEF digest as R33a
     -
     -
     -
     -
     -
     -
     -
     - base and revision 10.6 min at 6 threads
     - ``r33_metal_eco.rst``
   * - R34
     - release 1.4, 1.0 GHz base, clean checkout of 0ed3129, ``--record``
     - GDS, make signoff, PASS
     - +60.5 (so)
     - 0
     - +5.8 (so)
     - 3 edges with free tracks (12 at first)
     - 0
     - 70,796 synth, 79,135 placed (1,095 spares)
     - 13,978 cells, 5,618 banks
     - make signoff 105 min, beside R35 and R36
     - ``r34_record.rst``
   * - R35
     - release 1.4, 1.2 GHz base, clean checkout of 0ed3129, ``--record``
     - GDS, make signoff GRADE=1200, PASS
     - +62.2 (so)
     - 0
     - +6.1 (so)
     - 204 edges with free tracks (344 at first)
     - 0
     - 72,154 synth, 81,391 placed (967 spares)
     - 14,152 cells, 5,618 banks
     - make signoff 106 min, beside R34 and R36
     - ``r34_record.rst``
   * - R36a
     - release 1.4, metal revision 1, clean checkout of d457f25, ``--record``
     - base and revision built; sign-off ended by the kernel for want of memory after ``lvs``, with three runs on
       the machine; own checks stopped by hand
     -
     -
     -
     -
     -
     - 53 cells on spares
     -
     -
     - ``r34_record.rst``
   * - R36
     - R36a's checkout again, ``--record``
     - sign-off ended with the session after 18 checks passed and none failed (gatesim, ir, routing, drc,
       mutants and the own checks not run)
     -
     -
     -
     -
     -
     - 53 cells on spares
     -
     -
     - ``r34_record.rst``
   * - R37
     - release 1.4, metal revision 1, clean checkout of d149693, ``--record``
     - base and revision built (DEF digests of R34 and R33), make signoff REVISION=1, PASS
     - +60.4 (so)
     - 0
     - +5.8 (so)
     -
     - 0
     - 70,312 synth, 79,135 placed (53 spares used)
     - 13,978 cells, 5,618 banks
     - sign-off 98 min at -j 8, beside CI (R38); peak 21.7 GB in use on the machine
     - ``r37_record.rst``
   * - R38
     - CI, ``.ci/run`` in a fresh clone of d149693, empty HOME
     - 8 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
     - 33 min 38 s beside R37, not on an idle machine
     - ``r37_record.rst``
   * - R39a
     - release 1.4, the three configurations, clean checkout of 8ef8af4, ``--release``
     - base built; the grade's build stopped on a stage stamp that a second make moved, and the base's and
       revision's sign-off runs were stopped by hand
     -
     -
     -
     -
     -
     -
     -
     - base 9 min
     - ``r39_release.rst``
   * - R39
     - release 1.4, 1.0 GHz base, clean checkout of 9b4d91f, ``--release``
     - GDS, make signoff, PASS (DEF digest of R34)
     - +60.5 (so)
     - 0
     - +5.8 (so)
     -
     - 0
     - 70,796 synth, 79,135 placed (1,095 spares)
     - 13,978 cells, 5,618 banks
     - base 8 min 51 s, make signoff 82 min beside R40
     - ``r39_release.rst``
   * - R40
     - release 1.4, metal revision 1, the same checkout, ``--release``
     - GDS, make signoff REVISION=1, PASS (DEF digest of R33 and R37)
     - +60.4 (so)
     - 0
     - +5.8 (so)
     -
     - 0
     - 70,312 synth, 79,135 placed (53 spares used)
     - 13,978 cells, 5,618 banks
     - make signoff 126 min beside R39 and R41
     - ``r39_release.rst``
   * - R41
     - release 1.4, 1.2 GHz base, the same checkout, ``--release``
     - GDS, make signoff GRADE=1200, PASS (DEF digest of R35)
     - +62.2 (so)
     - 0
     - +6.1 (so)
     -
     - 0
     - 72,154 synth, 81,391 placed (967 spares)
     - 14,152 cells, 5,618 banks
     - make signoff 91 min, beside R40 for its first 57 minutes
     - ``r39_release.rst``
   * - R42
     - CI, ``.ci/run`` in a fresh clone of 6625943, empty HOME, idle machine
     - 8 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
     - 32 min 41 s; revision's testbench 20 min 15 s after the function group's 12 min 25 s
     - ``r39_release.rst``
   * - R43
     - repaired RTL (f7de731), working copy
     - first try stopped in the tree stage (chain 0's tail); after 3a3917e,
       GDS and sign-off's timing group, PASS
     - +63.4 (so)
     - 0
     - +5.8 (so)
     - 0 short, 106 over adjusted capacity
     - 0
     - 71,210 synth, 79,947 placed (1,031 spares)
     - 14,031 cells, 5,618 banks
     - timing group 21 min
     - ``r43_repair.rst``
   * - R44
     - release 1.5, 1.0 GHz base, clean checkout (61533e4 built, 41cc151
       judged), ``--record``
     - GDS, make signoff, SIGNOFF PASS; check-floorplan failed (a fault of
       the check, passed after 29d41e0), make signoff exit 2
     - +63.4 (so)
     - 0
     - +5.8 (so)
     - 0 short, 106 over adjusted capacity (161 at first)
     - 0
     - 71,210 synth, 79,947 placed (1,031 spares)
     - 14,031 cells, 5,618 banks
     - base 10 min, make signoff 68 min beside R45
     - ``r43_repair.rst``
   * - R45
     - release 1.5, metal revision 1 on R44's base, the same checkout
       (484bc2a), ``--record``
     - GDS, make signoff REVISION=1, SIGNOFF PASS, every own check passing
     - +62.4 (so)
     - 0
     - +5.8 (so)
     -
     - 0
     - 70,763 synth, 79,947 placed (53 spares used, 101 nets rerouted)
     - 14,031 cells, 5,618 banks
     - layout 6 min, make signoff 94 min beside R44 and R46
     - ``r43_repair.rst``
   * - R46
     - release 1.5, 1.2 GHz base, the same checkout (484bc2a), ``--record``
     - GDS, make signoff GRADE=1200, SIGNOFF PASS, every own check passing
     - +62.4 (so)
     - 0
     - +6.2 (so)
     - 0 short, 415 over adjusted capacity (553 at first)
     - 0
     - 71,220 synth, 81,156 placed (1,047 spares)
     - 14,192 cells, 5,618 banks
     - make signoff 67 min after R44, beside R45
     - ``r43_repair.rst``
   * - R47
     - release 1.5, 1.0 GHz base, clean checkout of 7b8e85c, ``--release``
     - GDS, make signoff, SIGNOFF PASS, every own check passing (figures and
       picture of R44)
     - +63.4 (so)
     - 0
     - +5.8 (so)
     - 0 short, 106 over adjusted capacity
     - 0
     - 71,210 synth, 79,947 placed (1,031 spares)
     - 14,031 cells, 5,618 banks
     - base 7 min, make signoff 69 min beside R48
     - ``r47_release.rst``
   * - R48
     - release 1.5, metal revision 1, the same checkout, ``--release``
     - GDS, make signoff REVISION=1, SIGNOFF PASS, every own check passing
       (figures of R45)
     - +62.4 (so)
     - 0
     - +5.8 (so)
     -
     - 0
     - 70,763 synth, 79,947 placed (53 spares used, 101 nets rerouted)
     - 14,031 cells, 5,618 banks
     - make signoff 95 min beside R47 and R49
     - ``r47_release.rst``
   * - R49
     - release 1.5, 1.2 GHz base, the same checkout, ``--release``
     - GDS, make signoff GRADE=1200, SIGNOFF PASS, every own check passing
       (figures and picture of R46)
     - +62.4 (so)
     - 0
     - +6.2 (so)
     - 0 short, 415 over adjusted capacity
     - 0
     - 71,220 synth, 81,156 placed (1,047 spares)
     - 14,192 cells, 5,618 banks
     - make signoff 71 min (build 6 min) after R47, beside R48
     - ``r47_release.rst``
   * - R50a
     - CI, ``.ci/run`` in a fresh clone of 7b8e85c, empty HOME
     - stopped by the machine's shutdown; no result
     -
     -
     -
     -
     -
     -
     -
     -
     - ``r47_release.rst``
   * - R50b
     - CI, ``.ci/run`` in a fresh clone of 7b8e85c, empty HOME and an
       environment stripped to PATH
     - 4 passed, 4 failed: the four flow steps, with FLOW_HOME unset
     -
     -
     -
     -
     -
     -
     -
     - 34 min 4 s
     - ``r47_release.rst``
   * - R50
     - CI, ``.ci/run`` in a fresh clone of 6dd55be, empty HOME, idle machine
     - 8 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
     - 31 min 26 s; revision's testbench 17 min 2 s after the function group's 14 min 24 s
     - ``r47_release.rst``
   * - R51
     - RTL latching CONFIG at the stream pins (46a01e1), working copy,
       all three layouts
     - GDS; sign-off's slack and electrical groups on both bases; bank
       table 370 ps at F0, a chain hop into a lockup latch
     - +71.5 (so), grade +60.3 (so)
     - 0
     - +5.1 (so), grade +5.2 (so)
     - 0 short, 114 over adjusted capacity (166 at first); grade 163 (231)
     - 0
     - 70,417 synth, 80,141 placed (1,079 spares)
     - 14,097 cells, 5,618 banks
     - base 9 min at 8 threads
     - ``r51_config_latch.rst``
   * - R52
     - release 1.6, 1.0 GHz base, clean checkout (be7dc3f), ``--record``
     - GDS, make signoff, SIGNOFF PASS, every own check passing
     - +71.5 (so)
     - 0
     - +5.1 (so)
     - 0 short, 114 over adjusted capacity (166 at first)
     - 0
     - 70,417 synth, 80,141 placed (1,079 spares)
     - 14,097 cells, 5,618 banks
     - base 9 min, make signoff 75 min beside R53
     - ``r51_config_latch.rst``
   * - R53
     - release 1.6, metal revision 1 on R52's base, the same checkout,
       ``--record``
     - GDS, make signoff REVISION=1, SIGNOFF PASS, every own check passing
     - +71.4 (so)
     - 0
     - +5.1 (so)
     -
     - 0
     - 70,607 synth, 80,141 placed (53 spares used, 100 nets rerouted)
     - 14,097 cells, 5,618 banks
     - make signoff 114 min beside R52 and R54
     - ``r51_config_latch.rst``
   * - R54a
     - release 1.6, 1.2 GHz base, the same checkout, ``--record``
     - stopped after 11 minutes with the machine's free memory at 5.6 GB
       beside R52 and R53; no result
     -
     -
     -
     -
     -
     -
     -
     -
     - ``r51_config_latch.rst``
   * - R54
     - release 1.6, 1.2 GHz base, the same checkout, ``--record``
     - GDS, make signoff GRADE=1200, SIGNOFF PASS, every own check passing
     - +60.3 (so)
     - 0
     - +5.2 (so)
     - 0 short, 163 over adjusted capacity (231 at first)
     - 0
     - 71,283 synth, 81,269 placed (1,095 spares)
     - 14,258 cells, 5,618 banks
     - make signoff 93 min after R52, beside R53
     - ``r51_config_latch.rst``
   * - R55
     - CI, ``.ci/run`` in a fresh clone of fd0dc5c, empty HOME
     - stopped after the grade's flow step failed: the floorplan check's bad
       case stopped with an IndexError on the grade's layout
     -
     -
     -
     -
     -
     -
     -
     - 9 min
     - ``r51_config_latch.rst``
   * - R56
     - CI, ``.ci/run`` in a fresh clone of a7c4a12, empty HOME, beside R54
     - 8 passed, 0 failed
     -
     -
     -
     -
     -
     -
     -
     - 42 min 6 s; revision's testbench 24 min 11 s after the function
       group's 17 min 55 s
     - ``r51_config_latch.rst``
