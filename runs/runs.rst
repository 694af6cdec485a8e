.. ===========================================================================
.. runs.rst  Table of flow and sign-off runs
.. ===========================================================================

====
Runs
====

Each run is listed with the stage it reached and its figures at that stage.
Slack is at SS with 5% OCV and the 30 ps setup uncertainty, from the flow's own
report unless the row names ``signoff``. A record in this folder gives the
cause and fix of each run that decided something.
runs/signoff.csv holds the figures of the last full sign-off run
and is written by ``signoff run --record``, which ``make signoff`` passes.
doc/placement.png is drawn by scripts/placement_picture.py from the boxes
that scripts/placement_boxes.tcl writes of run 17's 6_final.odb.

==== ========================= ============ ========= ========== ======== ========== ===== ============ ===========================
Run  Commit and configuration  Stage        WNS (ps)  TNS (ns)   Hold     Overflow   DRC   Area (um²)   Record
==== ========================= ============ ========= ========== ======== ========== ===== ============ ===========================
01a  N_LAG = 3                 synthesis    ..        ..         ..       ..         ..    18,215       01_sizing.rst
01b  N_LAG = 1                 synthesis    ..        ..         ..       ..         ..    15,871       01_sizing.rst
02   c09ad65, bands as regions detail place -1,426.6  -969.5     ..       ..         ..    17,195       02_legalization.rst
03   d77592a                   detail place -350.7    -88.0      ..       ..         ..    17,234       03_cts_and_congestion.rst
03   d77592a                   clock tree   -42.4     -4.5       +3.9     ..         ..    17,948       03_cts_and_congestion.rst
03   d77592a                   global route ..        ..         ..       539        ..    ..           03_cts_and_congestion.rst
04   fb94d31, make signoff     detail place -42.5     -2.2       ..       ..         ..    17,242       04_full_pass.rst
04   fb94d31, make signoff     clock tree   -0.2      -0.0       +4.8     ..         ..    17,719       04_full_pass.rst
04   91f7452                   global route -44.6     -8.1       -9.6     0          ..    17,719       04_full_pass.rst
04   7fc4b50                   detail route ..        ..         ..       ..         0     17,719       04_full_pass.rst
04   2236610, signoff          final        -37.2     -2.5       -28.4    ..         0     17,579 [1]_  04_full_pass.rst
05   b5c48c4, make signoff     clock tree   -72.4     -1.9       +14.6    ..         ..    17,894       05_eco_rounds.rst
05   b5c48c4                   global route -96.8     -4.7       +14.4    0          ..    17,894       05_eco_rounds.rst
06   78892b5, make signoff     detail place -67.7     -4.8       ..       ..         ..    17,210       05_eco_rounds.rst
06   78892b5                   clock tree   -2.8      -0.0       +5.1     ..         ..    17,700       05_eco_rounds.rst
06   78892b5                   global route -38.1     -7.2       -0.2     0          ..    17,700       05_eco_rounds.rst
06   b3211bb                   detail route -38.9     -4.9       -9.6     ..         0     17,700       05_eco_rounds.rst
06   949632f                   ECO round 1  -11.5     -0.2       +1.9     ..         0     ..           05_eco_rounds.rst
06   949632f                   ECO round 2  -3.8      -0.0       +8.0     ..         0     ..           05_eco_rounds.rst
06   949632f, signoff          final        -3.8      -0.0       +8.0     ..         0     17,629 [1]_  05_eco_rounds.rst
07   9e26a03, on run 06        ECO round 1  -16.5     -0.0       +3.1     ..         0     17,752       07_eco_incremental.rst
06f  9804820, run 06 netlist   detail place -82.3     ..         ..       ..         ..    ..           06_estimate_gap.rst
06f  9804820, fitted RC        clock tree   -44.2     ..         ..       ..         ..    ..           06_estimate_gap.rst
06f  9804820                   global route +4.7      ..         +9.0     0          ..    ..           06_estimate_gap.rst
08   4ccb5a3, kit RC           detail place -25.8     -0.7       ..       ..         ..    17,265       08_closure.rst
08   4ccb5a3                   clock tree   -5.0      -0.0       +5.0     ..         ..    17,761       08_closure.rst
08   4ccb5a3                   global route -51.5     -4.5       -3.3     0          ..    17,761       08_closure.rst
09   9804820, fitted RC        detail place -37.5     -1.6       ..       ..         ..    17,315       08_closure.rst
09   9804820                   clock tree   +0.9      0.0        +4.7     ..         ..    17,801       08_closure.rst
09   9804820                   global route -0.3      -0.0       +8.8     0          ..    17,829       08_closure.rst
10   570b5b4, make signoff     detail place -37.5     -1.6       ..       ..         ..    17,315       08_closure.rst
10   570b5b4                   clock tree   +0.9      0.0        +4.7     ..         ..    17,801       08_closure.rst
10   570b5b4                   global route -0.3      -0.0       +8.8     0          ..    17,829       08_closure.rst
10   570b5b4                   detail route +5.9      0.0        -16.0    ..         0     17,829       08_closure.rst
10   570b5b4                   ECO round 1  -39.3     -1.7       +5.3     ..         0     ..           08_closure.rst
10   570b5b4                   ECO round 2  -13.2     -0.1       +5.2     ..         0     ..           08_closure.rst
10   570b5b4, signoff          final        -13.2     -0.1       +5.2     ..         0     17,713 [1]_  08_closure.rst
10e  bc85cb7, on run 10        ECO round 1  -1.1      ..         +7.2     ..         0     ..           11_eco_view.rst
10e  bc85cb7, on run 10        ECO round 2  -0.3      ..         +9.3     ..         0     ..           11_eco_view.rst
11   bf9e5b6, reset copies     detail place -33.9     -1.2       ..       ..         ..    17,345       12_reset_copies.rst
11   bf9e5b6                   clock tree   +13.8     0.0        +5.0     ..         ..    17,819       12_reset_copies.rst
11   bf9e5b6                   global route -0.5      -0.0       +9.0     0          ..    17,849       12_reset_copies.rst
12   23ffb13, make signoff     detail place -30.6     -1.1       ..       ..         ..    17,345       13_closing_run.rst
12   23ffb13                   clock tree   +14.9     0.0        +4.7     ..         ..    17,828       13_closing_run.rst
12   23ffb13                   global route -35.5     -0.6       +9.0     0          ..    17,870       13_closing_run.rst
12   23ffb13                   detail route -40.3     -0.6       +2.2     ..         0     17,870       13_closing_run.rst
12   23ffb13                   ECO round 1  -32.2     -0.4       +7.7     ..         0     ..           13_closing_run.rst
12   23ffb13                   ECO round 2  +5.0      0.0        +8.2     ..         0     ..           13_closing_run.rst
12   23ffb13, signoff          final        +5.0      0.0        +8.2     ..         0     17,759 [1]_  13_closing_run.rst
13   56f930a, make signoff     detail place -30.6     -1.1       ..       ..         ..    17,345       20_power_release_1_1.rst
13   56f930a                   global route -35.5     -0.6       +9.0     0          ..    17,870       20_power_release_1_1.rst
13   56f930a, signoff          final        +5.0      0.0        +8.2     ..         0     17,759 [1]_  20_power_release_1_1.rst
14   0dd041c, make signoff     detail place -25.2     -0.9       ..       ..         ..    17,356       21_closing_run_1_2.rst
14   0dd041c                   clock tree   +0.5      0.0        +4.8     ..         ..    17,719       21_closing_run_1_2.rst
14   0dd041c                   global route +5.0      0.0        +7.4     0          ..    17,772       21_closing_run_1_2.rst
14   0dd041c                   detail route +8.0      0.0        +0.5     ..         0     17,772       21_closing_run_1_2.rst
14   0dd041c                   ECO round 1  +3.9      0.0        +4.8     ..         0     ..           21_closing_run_1_2.rst
14   0dd041c, signoff          final        +3.9      0.0        -2.4     ..         0     17,659 [1]_  21_closing_run_1_2.rst
14p  1c0e8e3 patch, signoff    final        +7.7      0.0        +5.3     ..         0     17,659 [1]_  21_closing_run_1_2.rst
15   e2f4bb8, make signoff     detail place -23.6     -0.7       ..       ..         ..    17,362       22_closing_run_1_2_1.rst
15   e2f4bb8                   clock tree   -0.1      -0.0       +4.8     ..         ..    17,713       22_closing_run_1_2_1.rst
15   e2f4bb8                   global route +5.2      0.0        +4.8     0          ..    17,768       22_closing_run_1_2_1.rst
15   e2f4bb8                   detail route +12.6     0.0        -6.6     ..         0     17,768       22_closing_run_1_2_1.rst
15   e2f4bb8                   ECO round 1  +13.2     0.0        +0.1     ..         0     17,795       22_closing_run_1_2_1.rst
15   e2f4bb8, signoff          final        +13.2     0.0        +0.1     ..         0     17,656 [1]_  22_closing_run_1_2_1.rst
16   ecaf6ff, make gds         detail place -78.3     -10.0      ..       ..         ..    17,027       23_closing_run_1_3.rst
16   ecaf6ff                   clock tree   +0.8      0.0        +4.6     ..         ..    17,408       23_closing_run_1_3.rst
16   ecaf6ff                   global route +5.2      0.0        +9.0     0          ..    17,470       23_closing_run_1_3.rst
16   ecaf6ff                   detail route +12.4     0.0        -10.3    ..         0     17,470       23_closing_run_1_3.rst
16   ecaf6ff                   ECO round 1  +13.7     0.0        +5.2     ..         0     17,497       23_closing_run_1_3.rst
16   1c11af3, signoff          final        +13.7     0.0        +5.2     ..         0     17,358 [1]_  23_closing_run_1_3.rst
17   97a5356, make gds         detail place -28.0     -1.0       ..       ..         ..    17,287       24_closing_run_1_4.rst
17   97a5356                   clock tree   +5.6      0.0        +4.8     ..         ..    17,664       24_closing_run_1_4.rst
17   97a5356                   global route +5.1      0.0        +9.0     0          ..    17,721       24_closing_run_1_4.rst
17   97a5356                   detail route -3.6      -0.0       -10.0    ..         0     17,721       24_closing_run_1_4.rst
17   97a5356                   ECO round 1  +11.4     0.0        +6.9     ..         0     17,750       24_closing_run_1_4.rst
17   af4d92c, signoff          final        +11.4     0.0        +6.9     ..         0     17,611 [1]_  24_closing_run_1_4.rst
18   a98e083, make signoff     final        +11.4     0.0        +6.9     ..         0     17,611 [1]_  24_closing_run_1_4.rst
==== ========================= ============ ========= ========== ======== ========== ===== ============ ===========================

.. [1] Cells and macros without taps and fill, from flow/finish.tcl. The
   other rows give the flow's design area, taps included.
