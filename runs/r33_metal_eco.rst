R33: metal revision 1 on the spare cells of the 1.0 GHz base
============================================================

Metal revision 1 (the interface document, Saturation flags) was laid out on
the routed and signed-off base of run R31b (``7_eco.def``, digest
8cdccda8...). R33a ran the stage's steps by hand in a scratch folder while
the stage was written, and judged its layout with sign-off in parts. R33b
ran ``make REVISION=1 THREADS=6 build/qrd_eco1/8_metal_eco.gds`` in a clean
clone of commit 0ed3129, which built the base first (same digest) and then
the revision in 10.6 minutes. Its DEF has the digest of R33a's
(339b35ba...), so R33a's figures are those of the make flow.

.. image:: r33_close.jpg
   :width: 500
   :alt: the revision's nets between the sequencer and the output reader

The picture shows x 92 to 130 um and y 70 to 112 um, the islands beside the
sequencer, with every wire but the revision's taken away (``flow/image_eco.tcl``).

The change
----------

``flow/eco_diff.py`` compared the base's and the patched RTL's synthesized
netlists, 70,796 against 70,320 cells, and found exactly what the
revision's files name::

  u_seq.slot_saturated_q[0]                new register
  u_seq.slot_saturated_q[1]                new register
  u_seq.store_saturated_q                  new register
  u_seq.vector_saturated_q                 new register
  register u_output_reader.header_q[17]    next state differs
  register u_ring_hop.ring_out_data[4]     next state differs

Given a taps file without ``ring_out_data[4]`` the step stopped (exit 1),
as it should. Synthesis put ``eco/revision1_logic.sv`` on the spare types
in 53 cells: 4 flops, 14 NOR2, 14 inverters, 7 NAND2, 6 AOI22, 5 AOI21 and
3 OAI21. ``flow/eco_map.py`` placed them on spares of 19 islands, the flops
on islands 28, 59, 60 and 64 beside the sequencer, and the decode of an ID
read on islands 20 to 39 along the north edge. Of the spares it used 4 of
136 flops, 14 of 136 NOR2 and inverters, 7 of 136 NAND2, 6 of 68 AOI22, 5
of 68 AOI21 and 3 of 68 OAI21, and 159 pins changed net.

Routing
-------

The first route held every wire but the new branches, the tie nets of the
used islands included. The router's check of the spliced DEF then found 8
violations: shorts and end-of-line spacing at the D pins of two spare flops,
where the held tie net ran past the pin that the new net had to reach, a
short between two new nets at the pins of one OAI21, and a cut short where a
branch repeated a via that its net's base wire already had. The tie nets
that only lose pins now lose their whole wire and are routed again (16 nets,
wholly on M1 to M4), and the splice drops a branch via that the base
already has. The check then found none, and sign-off's routing check passed
(0 violations, 0 opens of 82,799 signal nets, 0 shorts, nothing above M7).
The router's own wiring trace marks one dead end, a 14 nm piece of branch on
the base's M2 patch of ``net7652`` at 100.845, 207.207 um. An attempt to drop
such pieces left 2 opens and 12 dead ends, so it was taken back.

The router's session counts 548 violations at its end. They lie at the pins
that each tapped net sets aside for the session, under its own held metal,
and are not in the spliced DEF, which is what the check and sign-off read.

Sign-off's ``frozen`` check against the base DEF::

  base_layers, pins, pin_order, outline, clock_tree   0 changes
  layer V5, M6, V6, M7, V7, M8, V8, M9                0 changes
  cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 104

The 104 nets are those of ``reports/changed_nets.txt``: 33 nets that gain
readers and keep their base wiring, 2 nets that lose a register's D pin and
gain a reader (their stubs cut), the output nets of the 4 spare flops in use,
which keep their chain hop and gain readers, 16 tie nets and 49 new nets.
One tapped net runs on M6 and M7 in the base, ``_019351_``, the inverted
output of ``u_solve.evt_saturation``, and it was tapped on its M2 to M5 wire.
Wire grew from 745,556 to 745,968 um, on M1 to M5 alone.

Timing
------

The stage's own timing of the whole layout, on the flow's extraction, reads
+55.1 ps of setup and +6.1 ps of hold, the base's figures. The revision's
own paths, through every output of a used spare and the two rewired D pins,
at SS for setup and FF for hold, over both modes:

======================================================  =========  ========
pin                                                     setup ps   hold ps
======================================================  =========  ========
``u_output_reader.header_q[17]/D``                      242.5      73.5
``spare_22_oai21_0/Y`` (into it)                        242.5      73.5
``spare_54_inv_0/Y``                                    242.5      81.6
``spare_58_nand2_0/Y``                                  283.3      135.7
``spare_28_sdfh_1/D`` (``vector_saturated_q``)          470.0      50.0
``spare_64_aoi22_0/Y``                                  620.0      57.1
``u_ring_hop.ring_out_data[4]/D``                       4034.0     89.7
======================================================  =========  ========

The worst setup path of the revision ends at the header register, 242.5 ps
inside the period, and its worst hold end is the vector flag's D pin at
50.0 ps. The stage's log (``build/qrd_eco1/logs/metal_eco_final.log``)
lists all 51 such pins.

Equivalence and the checks of logic
-----------------------------------

Sign-off's ``equiv`` (the revision's netlist against the patched RTL's
netlist), ``rtl``, ``structure`` and ``crossings`` passed on R33a. The
equivalence checker, given the revision's netlist and the patched RTL with
the patched synthesis's stages as hints, ended without an answer after its
30 minutes (exit 2), and with the base's stages it had none after 17. The
base's own final netlist against the base RTL was proved in 44 s. With the
four spare flops in use named after the registers they hold, in the
checker's copy of the netlist, it proved the revision's netlist equal to the
patched RTL in 36 s (exit 0). ``make equiv REVISION=1`` does the same.

Sign-off in parts
-----------------

R33a's sign-off, in a scratch configuration that differs from
``signoff/qrd_eco1.toml`` only in its paths, passed ``lock``, ``size``,
``structure``, ``design``, ``frozen``, ``lvs``, ``equiv``, ``crossings``,
``grid``, ``electrical``, ``parasitics``, ``placement``, ``slack``,
``corners``, ``macros``, ``rtl``, ``exceptions``, ``constrained``,
``clocks`` and ``sdc``, and ``routing`` in a run of its own. ``bench`` (0 of
12) and ``gatesim`` failed: sign-off runs the bench from the repository's
root, where it read the locked vectors and stopped on the ID file in every
run. Every run of ``design_eco1.json`` now names the copy's vectors
(``+cases``), and ``signoff run signoff/qrd_eco1.toml --only
lock,design,bench`` then passed 16 of 16 items. The run was stopped before
``power``, ``ir``, ``drc``, ``coverage`` and ``mutants``, which the record
run gives.

The base testbench on the revision
----------------------------------

The locked testbench, with its own vectors, ran once on the revision's
netlist in the four-state simulator with the kit's cell models. Every run
failed first at the ID, at cycle 158::

  ID reads 5152d011, expected 0x5152_D000 plus 1 to 3 rotation cells

Then arith lost step at its first flagged header (cycle 69,994, ``m_axis
block 80003c0b0402000b where results 0 of tone 11 (case 11)
(80003c0b0400000b) was expected``) and credit at its (cycle 27,541, finished
rows of tone 228, case 14, ``80008001030200e4``), and ring failed its later
ID reads. The other nine runs found nothing more. The same runs on the
patched RTL gave the same first failures.

Changed nets
------------

Every net whose connections or wiring changed, with the layers of its base
wiring, from ``flow/eco_nets.py``:

=========================  ====================================  ==========================
net                        change                                base wiring               
=========================  ====================================  ==========================
``_018859_``               gains 1                               M1, M2, M3
``_018860_``               gains 1                               M1, M2, M3
``_019059_``               gains 2                               M1, M2, M3
``_019060_``               gains 2                               M1, M2, M3, M4
``_019146_``               gains 3                               M1, M2, M3, M4
``_019147_``               gains 2                               M1, M2, M3, M4
``_019220_``               gains 2                               M1, M2, M3
``_019221_``               gains 1                               M1, M2, M3, M4, M5
``_019222_``               gains 1                               M1, M2, M3, M4, M5
``_019234_``               gains 1                               M1, M2, M3, M4
``_019349_``               gains 2                               M1, M2, M3
``_019350_``               gains 1                               M1, M2, M3, M4, M5
``_019351_``               gains 1                               M1, M2, M3, M4, M5, M6, M7
``_019377_``               gains 3                               M1, M2, M3
``_019381_``               gains 1                               M1, M2, M3, M4
``_040191_``               gains 1                               M1, M2, M3
``_050835_``               gains 1                               M1, M2, M3, M4, M5
``net5567``                gains 2                               M1, M2, M3, M4, M5
``net7636``                gains 1                               M1, M2, M3, M4, M5
``net7637``                gains 1                               M1, M2, M3, M4, M5
``net7638``                gains 1                               M1, M2, M3
``net7639``                gains 1                               M1, M2, M3
``net7640``                gains 1                               M1, M2, M3
``net7641``                gains 1                               M1, M2, M3
``net7642``                gains 1                               M1, M2, M3
``net7643``                gains 1                               M1, M2, M3
``net7645``                gains 1                               M1, M2, M3
``net7646``                gains 1                               M1, M2, M3, M4
``net7647``                gains 1                               M1, M2, M3
``net7648``                gains 1                               M1, M2, M3
``net7649``                gains 1                               M1, M2, M3, M4, M5
``net7652``                gains 1                               M1, M2, M3
``net7659``                gains 1                               M1, M2, M3, M4
``_050467_``               loses a D pin, gains 1                M1, M2, M3, M4, M5
``_058699_``               loses a D pin, gains 1                M1, M2, M3
``spare_28_sdfh_1_scan``   spare flop output, gains 1            M1, M2, M3
``spare_59_sdfh_0_scan``   spare flop output, gains 1            M1, M2, M3
``spare_60_sdfh_0_scan``   spare flop output, gains 2            M1, M2, M3
``spare_64_sdfh_1_scan``   spare flop output, gains 2            M1, M2, M3
``spare_20_low``           tie net, loses 6 pins, routed again   M1, M2, M3, M4
``spare_22_low``           tie net, loses 3 pins, routed again   M1, M2, M3, M4
``spare_23_low``           tie net, loses 9 pins, routed again   M1, M2, M3, M4
``spare_25_low``           tie net, loses 6 pins, routed again   M1, M2, M3, M4
``spare_28_low``           tie net, loses 4 pins, routed again   M1, M2, M3, M4
``spare_29_low``           tie net, loses 8 pins, routed again   M1, M2, M3, M4
``spare_30_low``           tie net, loses 1 pins, routed again   M1, M2, M3
``spare_31_low``           tie net, loses 7 pins, routed again   M1, M2, M3
``spare_32_low``           tie net, loses 10 pins, routed again  M1, M2, M3, M4
``spare_39_low``           tie net, loses 4 pins, routed again   M1, M2, M3, M4
``spare_54_low``           tie net, loses 1 pins, routed again   M1, M2, M3
``spare_58_low``           tie net, loses 6 pins, routed again   M1, M2, M3, M4
``spare_59_low``           tie net, loses 14 pins, routed again  M1, M2, M3
``spare_60_low``           tie net, loses 16 pins, routed again  M1, M2, M3, M4
``spare_61_low``           tie net, loses 4 pins, routed again   M1, M2, M3, M4
``spare_64_low``           tie net, loses 9 pins, routed again   M1, M2, M3, M4
``eco1_005``               new, 2 pins                           new net
``eco1_006``               new, 2 pins                           new net
``eco1_007``               new, 2 pins                           new net
``eco1_008``               new, 2 pins                           new net
``eco1_009``               new, 2 pins                           new net
``eco1_010``               new, 2 pins                           new net
``eco1_011``               new, 2 pins                           new net
``eco1_012``               new, 2 pins                           new net
``eco1_013``               new, 2 pins                           new net
``eco1_014``               new, 2 pins                           new net
``eco1_015``               new, 2 pins                           new net
``eco1_016``               new, 2 pins                           new net
``eco1_017``               new, 2 pins                           new net
``eco1_018``               new, 2 pins                           new net
``eco1_019``               new, 2 pins                           new net
``eco1_020``               new, 2 pins                           new net
``eco1_021``               new, 2 pins                           new net
``eco1_022``               new, 2 pins                           new net
``eco1_023``               new, 3 pins                           new net
``eco1_024``               new, 2 pins                           new net
``eco1_025``               new, 2 pins                           new net
``eco1_026``               new, 3 pins                           new net
``eco1_027``               new, 2 pins                           new net
``eco1_028``               new, 2 pins                           new net
``eco1_029``               new, 2 pins                           new net
``eco1_030``               new, 2 pins                           new net
``eco1_031``               new, 5 pins                           new net
``eco1_032``               new, 3 pins                           new net
``eco1_033``               new, 2 pins                           new net
``eco1_034``               new, 3 pins                           new net
``eco1_035``               new, 2 pins                           new net
``eco1_036``               new, 2 pins                           new net
``eco1_037``               new, 2 pins                           new net
``eco1_038``               new, 2 pins                           new net
``eco1_039``               new, 2 pins                           new net
``eco1_040``               new, 2 pins                           new net
``eco1_041``               new, 3 pins                           new net
``eco1_042``               new, 3 pins                           new net
``eco1_043``               new, 3 pins                           new net
``eco1_044``               new, 2 pins                           new net
``eco1_045``               new, 2 pins                           new net
``eco1_046``               new, 2 pins                           new net
``eco1_047``               new, 2 pins                           new net
``eco1_048``               new, 2 pins                           new net
``eco1_049``               new, 2 pins                           new net
``eco1_050``               new, 2 pins                           new net
``eco1_051``               new, 2 pins                           new net
``eco1_header_flag_next``  new, 2 pins                           new net
``eco1_ring_bit_next``     new, 2 pins                           new net
=========================  ====================================  ==========================

Not checked here
----------------

Power, static IR drop, DRC, coverage and mutants of the revision, and the
gate-level bench with the revision's own vectors, were left to the record
run. The hold table and the bank table of the revision were not run on
R33a.
