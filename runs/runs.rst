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

==== ========================= ============ ========= ========== ======== ========== ===== ============ ===========================
Run  Commit and configuration  Stage        WNS (ps)  TNS (ns)   Hold     Overflow   DRC   Area (um²)   Record
==== ========================= ============ ========= ========== ======== ========== ===== ============ ===========================
01a  N_LAG = 3                 synthesis    ..        ..         ..       ..         ..    18,215       01_sizing.rst
01b  N_LAG = 1                 synthesis    ..        ..         ..       ..         ..    15,871       01_sizing.rst
==== ========================= ============ ========= ========== ======== ========== ===== ============ ===========================
