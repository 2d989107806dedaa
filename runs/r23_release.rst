R23: release of 2.0 and 2.1
===========================

R23 is ``make release`` in a clean clone of commit b9079c7, with ``build/`` empty. It rebuilt
release 2.0 from its RTL to GDS and views, wrote release 2.0's base fingerprint, signed release 2.0
off with the release bars, ran the project's own checks on its database, then built release 2.1
on that database (patched copies, their synthesis, the metal-only stage, views and picture),
signed it off with the release bars and ran the own checks on release 2.1's database. It took
76.3 min at eight threads. ``make release`` exited 0.

.. code-block:: text

   SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS frx_ldpc_stall: 33 passed; not applicable: levels
   PASS  rebuilt      1 of 1 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   PASS  record       16 of 16 items passed

Every own check passed on both databases (``build/results/summary.txt``), including on release
2.1 the mask list (9 metal layers differ, no base layer), its bad inputs and the LEF comparison
(outline and 509 pins equal to release 2.0's).

The rebuilt release 2.0 base equals ``signoff/frx_2_0.base`` from release run R20, and release
2.0's views equal R20's byte for byte (LEF, both Liberty files, netlist, both SPEFs,
constraints). Release 2.1's views equal R22's byte for byte, and every sign-off figure of release
2.1 equals R22's but the bench's run time, so the record check compared 16 figures within its
2%. The figures of both releases are those of runs/r22_eco.rst and README.

A CI run (``.ci/run`` with an empty ``HOME``, fresh clone of b9079c7) went beside R23 with the
sign-off at six threads: 18 steps passed, 0 failed, in 12.9 min. Release 2.1's lock, design and
bench took 2.0 min and its eleven bench faults 17 s.

Not run: the extra and density rules of the kit's DRC deck, as in every run above 10,000 cells.
