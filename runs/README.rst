.. ==========================================================================
.. README.rst
.. Table of the layout and sign-off runs
.. ==========================================================================

==================
Bonito-RDP runs
==================

Each row is one run that decided something, with its record beside this
table. WNS is the slow corner setup slack in func and hold the fast corner
hold slack, both on extracted parasitics after routing. Area is the
placed standard-cell area without fill. Where a row holds both
revisions, the figure before the slash is the base's.

+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| Run  | GATES | Stage reached   | WNS (ns)  | TNS (ns) | Hold (ns) | Overflow  | DRC       | Area (um2)  |
+======+=======+=================+===========+==========+===========+===========+===========+=============+
| R01  | 48/40 | synthesis       | met       | 0        |           |           |           | 833,936 /   |
|      |       |                 |           |          |           |           |           | 702,724     |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R02  | 48    | GDS             | -2.04     | n/a      | -1.60     | 3,868     | 0 router  | n/a         |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R03  | 40    | GDS             | +0.318    | 0        | +0.050    | 0         | 0 router  | 856,714     |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R04  | 40    | sign-off, FAIL  | +0.856    | 0        | +0.055    | 0         | 0         | 856,714     |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R05  | 40    | lvs, sdc,       |           |          |           |           |           |             |
|      |       | structure: PASS |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R07  | 40    | sign-off, FAIL  | +0.802    | 0        | +0.059    | 0         | 0         | 856,999     |
|      |       | on a stale      |           |          |           |           |           |             |
|      |       | pending row     |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R08  | 40    | sign-off, PASS, | +0.802    | 0        | +0.059    | 0         | 0         | 856,999     |
|      |       | clean build     |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R09  | 40,   | sign-off, PASS  | +0.734    | 0        | +0.068    | 1         | 0         | 861,060     |
|      | reduc.|                 |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R10  | 40,   | GDS, timing     | +0.828 /  | 0        | +0.088 /  | 1 / 4     | 0 router  | 854,624 /   |
|      | both  | sign-off PASS   | +0.647    |          | +0.089    |           |           | 860,771     |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R11  | 40,   | release run,    | base:     | 0        |           | 1 / 4     | 0         | 854,624 /   |
|      | both  | FAIL: antenna,  | +0.828    |          |           |           |           | 860,771     |
|      |       | frozen logic    |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R12  | 40,   | release run,    | +0.814 /  | 0        | +0.083 /  | 1 / 5     | 0         | 854,711 /   |
|      | both  | SIGNOFF PASS    | +0.674    |          | +0.079    |           |           | 858,612     |
|      |       | both, release   |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R13  | 40,   | release run     | +0.814 /  | 0        | +0.083 /  | 1 / 5     | 0         | 854,711 /   |
|      | both  | 1.1, SIGNOFF    | +0.674    |          | +0.079    |           |           | 858,612     |
|      |       | PASS both; FAIL |           |          |           |           |           |             |
|      |       | views checks    |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R14  | 40,   | release run     | +0.814 /  | 0        | +0.083 /  | 1 / 5     | 0         | 854,711 /   |
|      | both  | 1.1, SIGNOFF    | +0.674    |          | +0.079    |           |           | 858,612     |
|      |       | PASS both, all  |           |          |           |           |           |             |
|      |       | own checks pass |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R15  | 48    | placement, rows | -1.636 /  | -19.6 /  |           | 1,153 /   |           |             |
|      |       | unsplit / split | +0.541,   | 0        |           | 20, probe |           |             |
|      |       |                 | estimate  |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R16  | 48,   | GDS; reduced    | +0.840 /  | 0        | +0.078 /  | 15 / 11   | 0         | 926,554 /   |
|      | both  | SIGNOFF PASS at |  +0.825   |          | +0.084    |           |           | 933,384     |
|      |       | release bars    |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R17  | 40,   | release run     | +0.814 /  | 0        | +0.083 /  | 1 / 5,    | 0         | 854,711 /   |
|      | 48,   | 1.2, SIGNOFF    | +0.674;   |          | +0.079;   | 15 / 11   |           | 858,612;    |
|      | all   | PASS all four,  | +0.840 /  |          | +0.078 /  |           |           | 926,554 /   |
|      | four  | all own checks  | +0.825    |          | +0.084    |           |           | 933,384     |
|      |       | pass            |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R18  | 40    | ECO 1 on both   | +0.807 /  | 0        | +0.077 /  | none      | 0         | 859,626 /   |
|      |       | revisions, own  | +0.616    |          | +0.062    | (held     |           | 863,529     |
|      |       | sign-offs       |           |          |           | wires)    |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R19  | 40    | release run     | +0.815 /  | 0        | +0.085 /  | none      | 0         | 859,626 /   |
|      | ECO,  | 1.3, SIGNOFF    | +0.624;   |          | +0.079;   | (held     |           | 863,529;    |
|      | 48,   | PASS all four,  | +0.840 /  |          | +0.078 /  | wires);   |           | 926,554 /   |
|      | all   | all own checks  | +0.825    |          | +0.084    | 15 / 11   |           | 933,384     |
|      | four  | pass            |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R20  | 40    | ECO 2 in metal  | +0.815 /  | 0        | +0.085 /  | none      | 0         | 859,626 /   |
|      | ECO 2 | only, both      | +0.624    |          | +0.079    | (held     |           | 863,529     |
|      |       | revisions,      |           |          |           | wires)    |           |             |
|      |       | SIGNOFF PASS at |           |          |           |           |           |             |
|      |       | release bars    |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R21  | 40    | release run     | +0.815 /  | 0        | +0.085 /  | none      | 0         | 859,626 /   |
|      | ECO 2,| 1.4, SIGNOFF    | +0.624;   |          | +0.079;   | (held     |           | 863,529;    |
|      | 48,   | PASS all four,  | +0.840 /  |          | +0.078 /  | wires);   |           | 926,554 /   |
|      | all   | all own checks  | +0.825    |          | +0.084    | 48: not   |           | 933,384     |
|      | four  | pass            |           |          |           | read      |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R22  | 40    | ECO 3 in metal  | +0.435 /  | 0        | +0.086 /  | none      | 0         | 859,626 /   |
|      | ECO 3,| only, both      | +0.320;   |          | +0.079;   | (held     |           | 863,529;    |
|      | 48    | revisions, and  | +0.764 /  |          | +0.077 /  | wires);   |           | 931,232 /   |
|      | again | the derivative  | +0.755    |          | +0.075    | 48: not   |           | 927,917     |
|      |       | from its        |           |          |           | read      |           |             |
|      |       | repaired RTL,   |           |          |           |           |           |             |
|      |       | SIGNOFF PASS    |           |          |           |           |           |             |
|      |       | all four        |           |          |           |           |           |             |
|      |       | (--record)      |           |          |           |           |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
| R23  | 40    | release run     | +0.435 /  | 0        | +0.086 /  | none      | 0         | 859,626 /   |
|      | ECO 3,| 1.5, SIGNOFF    | +0.320;   |          | +0.079;   | (held     |           | 863,529;    |
|      | 48,   | PASS all four,  | +0.764 /  |          | +0.077 /  | wires);   |           | 931,232 /   |
|      | all   | all own checks  | +0.755    |          | +0.075    | 48: not   |           | 927,917     |
|      | four  | pass            |           |          |           | read      |           |             |
+------+-------+-----------------+-----------+----------+-----------+-----------+-----------+-------------+
