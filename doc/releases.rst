Releases
========

A release of Himlung-FRX is a commit on the main branch, named by its hash. The repository
carries no tags. A release is signed off by a release run, which is ``make release`` in a clean
clone of that commit, and the views handed to the chip are the ones that run wrote. To rebuild a
release, check out its commit and run ``make release``.

.. list-table::
   :header-rows: 1
   :widths: 8 22 44 26

   * - Release
     - Commit
     - Changes
     - Sign-off run
   * - 1.0
     - b38695a (b38695a9d9af49daadb19c392b778dc53a539304)
     - First release. The block at LANES = 1, from the RTL with the fixes of findings R-01 to
       R-09 through the ECO stage on the routed database, with GDS, LEF, Liberty at slow and
       fast, routed netlist, SPEF and stand-alone constraints for both modes.
     - R11, SIGNOFF PASS with the release bars and nothing open, own checks pass
   * - 1.1
     - in progress on main
     - FREQUENCY register, added as an ECO on the database of release 1.0.
     - not yet run

Release 1.0
-----------

Run R10 ran the same flow from commit 51f8b23 and gave SIGNOFF PASS with the release bars. The
commits between 51f8b23 and b38695a change the CI steps and documents only, so the RTL,
constraints and flow scripts of both are the same. R11 repeated every figure of R10, and its
views are byte for byte R10's except for the dates in the GDS.

Release 1.1
-----------

Release 1.1 is being made on main. Its commit and sign-off run will be entered here when it is
signed off.
