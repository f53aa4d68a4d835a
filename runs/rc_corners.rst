Wire RC at the corners in signoff6, and wire capacitance per micron on strip_route6
===================================================================================

The integration notes and the README said that the sign-off times all three corners on one extraction. We
read what signoff6 left in its build folder (``build/signoff/tpg_strip`` and ``build/signoff/tpg_top`` of
that run) to see what it actually did with RC, and reran ``make rcx-probe`` on strip_route6 to put a
capacitance per micron beside each of the kit's rule sets.

At both levels the sign-off extracts once, in one OpenROAD session, with the kit's pattern rules and with
the technology LEF's via resistance:

::

    parasitics/slow_1p08V_125C.tcl (both levels)
      set ::so::rules ".../libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
      set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::so::rules

It then writes one SPEF file for each corner from that extraction. The three files of a level differ in
line 12 alone, the capacitance unit, and every resistance is the same in all three:

::

    parasitics/slow_1p08V_125C.spef   *C_UNIT 1.12 PF   *R_UNIT 1 OHM
    parasitics/typ_1p20V_25C.spef     *C_UNIT 1 PF      *R_UNIT 1 OHM
    parasitics/fast_1p32V_m40C.spef   *C_UNIT 0.88 PF   *R_UNIT 1 OHM

Each corner's timing session reads its own file, in both modes and at both levels, for example
``timing/func/fast_1p32V_m40C/sta.tcl`` with ``set ::so::spef ".../parasitics/fast_1p32V_m40C.spef"``. The
report's corners check says the same:

::

    report.json, corners (both levels)
      IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
      0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
      wire capacitance is 140.1 pF at slow and 110.1 pF at fast        (tpg_strip)
      wire capacitance is 290.8 pF at slow and 228.5 pF at fast        (tpg_top)

So the slow corner was timed with 12% more wire capacitance than nominal and the fast corner with 12% less,
with resistance unscaled at 125 C and at -40 C alike. The command's timing help speaks of about 11%, while
the run used 12%. The hand-off SPEF is another extraction, the router's (``flow/handoff.tcl``), with no
scaling. Summed the same way, it gives 129.4 pF on the strip and 267.3 pF on the top, 3.4% and 2.9% above
the sign-off's typical files (125.1 and 259.7 pF), so the same rules read slightly differently in the two
extractors. The strips' Liberty views are written on the router's nominal extraction at every corner, so the
top's sign-off scales only the top's own wires.

For the capacitance per micron we divided each total by the strip's routed signal wire. signoff6's routing
figures give ``wire_length_um`` 873,440.705 (Metal2 221,697, Metal3 274,741, Metal4 259,591, Metal5
117,411 um), and the router's report of the final stage in the same run gives ``Total wire length =
873440 um``. The totals are summed by ``scripts/spef_total_cap.py`` over every net's total in the SPEF,
so they hold ground and coupling capacitance (a coupling capacitance counts on both of its nets) and no pin
capacitance (``PIN_CAP NONE``). On the sign-off's files the script gives the sign-off's own figures to the
tenth.

===============================  ================  ==============  ============  ==========================
Rule set or corner               Wire capacitance  Routed length   Per micron    Source
===============================  ================  ==============  ============  ==========================
signoff6, slow (C x 1.12)        140.1 pF          873,441 um      0.160 fF/um   sign-off report
signoff6, typical                125.1 pF          873,441 um      0.143 fF/um   sign-off report
signoff6, fast (C x 0.88)        110.1 pF          873,441 um      0.126 fF/um   sign-off report
IHP_rcx_patterns, router         129.4 pF          873,441 um      0.148 fF/um   rcx-probe on strip_route6
ihp-sg13g2.min.magic, router     287.2 pF          873,441 um      0.329 fF/um   rcx-probe on strip_route6
ihp-sg13g2.nom.magic, router     326.0 pF          873,441 um      0.373 fF/um   rcx-probe on strip_route6
ihp-sg13g2.max.magic, router     363.7 pF          873,441 um      0.416 fF/um   rcx-probe on strip_route6
===============================  ================  ==============  ============  ==========================

The rerun of ``make rcx-probe`` (4 threads, 6 s) gave the earlier totals to the tenth, on 19,762 nets
under every rule set, the same count as the sign-off. On the top, the sign-off's files give 0.179, 0.160
and 0.141 fF/um at slow, typical and fast over its 1,620,903 um of signal wire.

The kit's LibreLane configuration names the pattern rules as made with a proprietary reference extractor
and the min, nom and max rules as made with open-source tools, which it leaves commented out. Those give
2.2 to 2.8 times the pattern rules' capacitance. The platform's per-layer wire estimates, which its file
calls a correlation result, come to 141.0 pF (0.161 fF/um) on the same layer lengths, but they were fitted
to an extraction and are no independent check.

We have no measurement or reference extraction of this metal stack, so which rule set fits it was not
checked and is left to the chip team. The min, nom and max rules were extracted by the router alone, never
in the sign-off's session, and no level was timed on them.
