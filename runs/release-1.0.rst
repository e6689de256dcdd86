Release run of 1.0 (run release-1.0)
====================================

Release 1.0 is made with the two ``clk_core`` tree targets open, after three recorded tree structures (see Clock tree of the routed block).
The changes below went into the release commit first, each for a fault or gap found in run signoff-j.

Changes before the release run
------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - commit
   * - The ECO's route session calls the router once. A stop on DRT-1231 lists the nets of the pins without access point and ends the session, and the stage's next session (three at most) routes with those nets open.
     - In signoff-j the second and third router calls in one session ended with 542 violations after 3,553 s, and only a new session routed clean.
     - 63ee719
   * - The ECO counts slew, capacitance and fanout misses with ``count_limit_misses`` in ``flow/eco_limits.tcl``, which stops the stage on any line that it cannot read. ``tests/eco_limits_bad.sh`` has STA write a real report of a two-inverter case (4 slew, 1 capacitance and 1 fanout miss), expects those counts, and expects a failure on a stray line and on a missing report.
     - The count had not been seen to fail. The new test showed that the old parser stopped on a real fanout line, which carries no slack figure, so a fanout miss would have stopped the stage instead of being counted.
     - 63ee719
   * - ``check_clocks`` prints ``clock_slew`` as N/A while no ``set_max_transition -clock_path`` is set, and still measures every tree pin once a limit is set. ``tests/check_clocks_bad.sh`` shows it N/A with the project's constraints and failing with ``tests/cases/clock_slew_limit.sdc`` (5 ps) on a built tree.
     - It printed PASS although it measured nothing.
     - e35b9ed
   * - Every line that ``check_clocks`` and ``check_hold_buffers`` print names its mode and corner (``func SS:``), the four sessions of each run side by side, and ``make signoff`` runs the views check and the hold-buffer report beside ``make checks``.
     - The excerpt of signoff-j repeated ``skew_clk_core`` four times with no label, and the own scripts took about 50 minutes in a row. The clock check of signoff-j's database took 4 min 33 s side by side.
     - e35b9ed
   * - The routed and placed pictures carry their colour legend inside the image, and the placed picture reads the kit's SLVT LEF.
     - A caption is not a legend, and the placed picture drew SLVT cells as empty boxes (45 SLVT cells of signoff-j's placement drawn, none before).
     - ca61737
   * - The four-state and scan-shift benches, their cell models and the fault-planting scripts of the bad-input tests, which were here-documents, stand in ``tests/cases/``.
     - The requirements keep the test inputs that the project writes there. Each bad-input test was run again on signoff-j's databases and printed the same lines.
     - 02bfe1b
   * - CI synthesizes alone, then runs the bench beside placement, and runs the ECO limit-count test.
     - CI took 1,956 s at the last landing, over its 30-minute aim, and a fresh-clone CI run had taken about 7 minutes to synthesize beside the bench against 2 alone.
     - 7a1f337
   * - The backend stages run at 12 threads and the command run at 12 jobs.
     - The release run is the machine's only load.
     - d10b911
