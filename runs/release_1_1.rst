===============
Release 1.1 run
===============

``make signoff SIGNOFF_ARGS="-j 8 --release"`` runs on a fresh clone of commit ff4b10c, placed
beside the locked limits, with an empty build folder. It builds the base layout with its spare
cells, the timing ECO and the hand-off views, runs the sign-off command with the release bars
and the own checks, then builds the metal revision, its hand-off views and its equivalence
proof, and runs the revision's sign-off and own checks.

The flow wrote a base DEF byte for byte equal to the working build's, whose whole sign-off runs
gave SIGNOFF PASS for both layouts and wrote ``runs/signoff.csv``.
