Metal-only change of release 2.1
================================

The first form of release 2.1 added ``STATUS[4]``, ``AXI_ERR``, and moved ``REVISION`` to 0x0201 by changing only wires of release 2.0's routed database: nine spare cells of clusters 21 and 22 and revision pair 0 took the function, and no cell was added, removed, resized or moved.
Release 2.1 is now a new layout from synthesis with the same function in the RTL and the mends of three defects, so the metal-only change is not built any more; its scripts, patches and net list stay in ``eco/`` and run with ``make signoff`` at commit ``a9d7744``.
This record gives the development runs of the change, what went wrong in them and how each fault was fixed, and its release run, release-2.1-metal.

Development runs
----------------

Start of the change
~~~~~~~~~~~~~~~~~~~

The development build dev-2.1 ran ``make finish views`` of release 2.0's sources from synthesis in a fresh build folder, at 12 threads, from 20:21 to 22:21 (UTC) on 2026-12-28.
Its ``final.odb`` has the checksum of release-2.0b's, ``fba59be7...``, which ``eco/release-2.0.sha256`` now holds; the placed and routed databases, the tree, the ECO, ``final.def`` and ``final.v`` are also the same byte for byte.
So release 2.0 rebuilds exactly from the committed files, and every ECO database of this record starts from the database that release-2.0b signed off.

First ECO database (dev-metal)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first edit by ``eco/net_list.txt`` moved 30 pins onto 21 nets, and ``eco/metal_route.py`` routed them at 8 threads in a scratch design with the other 81,011 nets held as 1,788,665 special shapes (held in 23 s, global route at 25 s, detailed route done at 96 s with 0 violations).
Before anything else was tuned, ``signoff run signoff/argent_cmp_eco.toml --only equiv,rtl,frozen`` ran on it with its own output folder::

    PASS  equiv        6 of 6 items passed, 224 s
    PASS  frozen       17 of 17 items passed, 255 s
    PASS  rtl          7 of 7 items passed, 612 s

The frozen check counted 0 cells added, removed, resized and moved and 20 nets rerouted against the goal's 21 (of the 21 listed nets, ``u_csr.g_revision[0].high`` is left with the ``TIELO``'s output alone and carries no wire).
The whole configuration then ran at 6 jobs on a machine busy with other work and failed three checks:

* ``routing``: 9 M3 corner-spacing markers, each between a listed net and a held one;
* ``drc``: 3 M3.S.6 markers at the same places;
* ``rtl``: its proof on the written RTL ran out of time under the load, and its second reading, of the optimised RTL, failed through ``u_packer.merge_offset``, as it did in release-1.1 (run records, Release 1.1). It had passed alone in 612 s on the same database.

The scratch router does not check corner spacing against special wires, so it reported 0 violations where the held wires met the new ones at corners.
``eco/metal_check.tcl`` now runs the detailed router's rule check on the spliced database, in a box round every listed net's cells grown by 5 um, and a marker on a listed net becomes a routing blockage of its own box on its layer for the next route, which starts again from the same edit, up to six routes (``make metal_route``).

Second ECO database (dev-metal2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 4 threads the loop converged in three routes: 9 markers on the listed nets, then 2 (M2, between ``spare_21_low`` and ``spare_22_low`` and their neighbours), then 0; the check also found 28 markers on held nets alone in the box, release 2.0's, which it does not judge.
A first try of the loop grew each blockage by 50 nm; the third route then shorted a listed net to cluster 21's tie pin, which such a blockage had covered, so a blockage is now the marker's box alone.

On dev-metal2 the checks that the first database failed passed: ``frozen`` 17 of 17, ``lvs`` 7 of 7, ``parasitics`` 3 of 3, ``routing`` 5 of 5 and ``drc`` 3 of 3 (on 82 of the die's 408 windows).
The bench on the patched sources passed 18 of 18, and ``make metal_checks`` failed 0 of 9 own checks, with the thinnest ``s_axi_*`` output hold at 16.12 ps at FF (``s_axi_rdata[16]``), as release-2.0b's.

Whether M1 changed
~~~~~~~~~~~~~~~~~~

A copy of the ECO configuration with ``M1`` added to the frozen layers was read once on dev-metal2::

    FAIL  frozen       17 of 18 items passed, 156 s
            fail layer/M1: 20 changes: _000235_ (VIA12 new at 104.949 157.059), _026852_ (VIA12 new at 101.313 157.185), _071256_ (VIA12 new at 116.721 164.241), _071887_ (VIA12 new at 97.713 155.709), axi_error_clear (VIA12 new at 105.309 152.091) and 15 more

Every M1 change is a new ``VIA12`` at a cell pin: a spare's input or output that the route reaches from M2.
The mask comparison of the two GDS files (``eco/mask_diff.py``) gave the same answer in layout terms: M1 differs in 19 polygons of 0.0036 um2 in all, each within 20 nm of a changed V1 cut; V1 to V4 and M2 to M5 changed; and every other layer, the front-end layers, V0, V5 to M9 and the threshold-voltage layers, is held.
So the metal-only change alters the M1 mask, by the bottom enclosures of its new vias on cell pins, beyond the plan's V1 to V4 and M2 to M5; the configuration keeps M1 out of its frozen layers, and ``make metal_masks`` now fails on any M1 change that is not such an enclosure.

Other faults found on the way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The first trial used cluster 22's ``OAI22`` for the flag's next state; its output pin lies under the scan-enable net ``net8669`` on M2, and the route shorted to it. The change uses cluster 21's ``OAI22``, whose pins the access check of every spare pin with the other nets held finds free.
* The route's stamp includes ``FLOW_THREADS``, so running a metal target at another thread count than the one that routed routes again, and the result can differ. One such rerun was stopped; every database of this record names its thread count.
* The shift-mode hold at SS of release-2.0b, +2.2 ps against +4.4 ps in release-2.0, was traced: the ECO's SS shift session of release-2.0b timed the database with the route stage's parasitics, which lack the wires of the clones that the ECO split off, so the mean ``test_clk`` arrival moved by 0.036 ps and the port budget took another reference register, whose early arrival is 2.20 ps later. The port hold of ``scan_in[0]`` to ``u_ingress.capture_data[3]`` read +29.48 ps before and +2.19 ps after, and four endpoints crossed the ECO's 4 ps margin without a pad. The metal-only change kept that database as it was.

Release run release-2.1-metal
-----------------------------

A fresh clone of commit ``a9d7744`` with an empty build folder ran ``make signoff`` at 12 threads from 04:04 UTC on 2026-12-29.
It rebuilt release 2.0 from synthesis (placement done at 04:07, tree and repair by 04:36, route from 04:36), and ``make metal_base_check`` at 05:27 found its ``final.odb`` equal to release-2.0b's checksum, so the base was not signed off again.
The metal route ran three times at 12 threads, each with 0 violations (detailed route 67, 67 and 85 s), and the rule check's markers on the listed nets went from 9 to 2 to 0, the two of the second route on M2 at (106.912, 151.902) and (149.351, 151.866); 28 markers on held nets alone were not judged.
The command run of ``signoff/argent_cmp_eco.toml`` with ``--record`` started at 05:48 and ended at 06:24 with SIGNOFF PASS, 30 checks passed and ``antenna``, ``rebuilt``, ``levels`` and ``record`` not applicable; among them ``frozen`` 17 of 17, ``equiv`` 6 of 6, ``rtl`` 7 of 7 (1,636 s), ``drc`` 3 of 3, ``lvs`` 7 of 7, ``routing`` 5 of 5, ``clocks`` 16 of 16, ``slack`` 45 of 45, ``goals`` 10 of 10, ``faults`` 12 of 12 and ``bench`` 18 of 18.

The build folder was lost with its machine before the rest of the run was read, so this record has no exit status of ``make signoff``, no result of its own scripts, views check, hold-buffer report or mask comparison, and no ``--release`` verdict, and no excerpt of the run is kept.
The figures above were read from the run's log while it ran.
