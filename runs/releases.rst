.. ----------------------------------------------------------------------------
.. releases.rst
.. Releases with their commits, build runs and release runs
.. ----------------------------------------------------------------------------

========
Releases
========

Each release is a build of one commit from a clean checkout with an empty build folder, made by
``make signoff SIGNOFF_FLAGS=--record``, which ran the flow, the project's own checks and the
whole sign-off run that wrote ``runs/signoff.csv``. The release run (``signoff run
signoff/tfoe.toml --release``) then ran on that build at the commit that adds the record. A fresh
clone holds no tags, so the table names each commit. Release 1.0 wrote its record in a whole run
of its own on the same build, since the command refuses ``--record`` and ``--release`` in one run.

=======  ====================  ==========================  ==========  =============================  ===============
Release  Build                 Build run and verdict       Release     Release run and verdict        Record
         commit                commit
=======  ====================  ==========================  ==========  =============================  ===============
1.0      5feaa4e               signoff_release, PASS,      6dcea44     release_v1.0, PASS, 30         lanes2_release
         29 checks             checks; release_9ed53e4
         at 9ed53e4, PASS, 30
1.1      56f4e96               signoff_v1_1, PASS,         1a6fbec     release_v1_1, PASS, 30         lanes2_v1_1
         29 checks             checks
1.2      fb55f43               signoff_v1_2, PASS,         28f1635     release_v1_2, PASS, 30 checks  lanes2_v1_2
         29 checks
1.3      6aec842 (base         signoff_v1_3, FAIL on one   03272f5     release_v1_3, PASS, 31 checks  lanes2_v1_3
         065c29a,              fault entry (R30), 29
         signoff_base_v1_3,    checks pass; faults_v1_3,
         PASS, 29 checks)      PASS, 14 of 14
1.4      e4fc3ae               signoff_1500_v1_4, PASS,    none        not made                       lanes2_v1_4
         (the 1.5 GHz grade)   29 checks; signoff_v1_4
                               (740 ps), PASS, 29 checks
=======  ====================  ==========================  ==========  =============================  ===============

Release 1.4 is the 1.5 GHz grade, a new layout on all layers judged by two configurations,
``signoff/tfoe_1500.toml`` at 666.7 ps and ``signoff/tfoe.toml`` at 740 ps. Its build run made both
whole runs with ``--record``, and no release run was made of it. Its RTL has two faults at the
ports, which commit a45488c mends. The layout built from the mended RTL at commit b73cc77 (record
lanes2_ports, runs signoff_1500_ports and signoff_ports, both with ``--record``) is not a release
either: no release run has been made of it. Its RTL takes a BIST start in the cycle of the BIST
hand-over only in part, which commit 0c3ab47 mends; the layout of commit 16f6204 (record
lanes2_bistfix, runs signoff_1500_bistfix and signoff_bistfix, both with ``--record``) has no
release run either.

Releases 1.0, 1.1, 1.2 and 1.3 are tagged ``v1.0``, ``v1.1``, ``v1.2`` and ``v1.3`` on their
release commits (6dcea44, 1a6fbec, 28f1635 and 03272f5) in the repository where they were made.
Each release builds again from its build commit with ``make signoff``. Release 1.3 is a metal-only
patch: its build takes the base layers from commit 065c29a with ``git archive`` and stops unless
their digests match ``flow/base_digest.txt``, so its clone needs the repository's history. Its
``make signoff`` run failed the faults check on an entry that commit 5a26798 fixed; the release
commit holds the fix, and the release run passed with it.
