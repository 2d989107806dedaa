R50 and R51: the first record runs of release 4.2
=================================================

R50 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of commit 0d17caf, the first
commit with every RTL correction of release 4.2, with the build folder on an empty cache. It
rebuilt both macros side by side at eight threads from 07:46 to about 10:00 UTC on 2026-12-22,
signed off the three configurations one after the other and ran every own check on both
databases. Its build folder went with the session that ran it, so the figures below are the ones
read from its reports then, and its views are not kept.

It gave SIGNOFF PASS for ``frx_130`` (29 passed, the record item not applicable), ``frx`` and
``frx_x2``, and every own check passed but one: ``make lef-compare`` failed on ``frx_x2``, so
the run ended with a failure.

Every own check on ``frx`` passed, with the LEF equal to release 2.0's. On ``frx`` it read setup
+0.286 ns at 7.69 ns and +1.066 ns at 8.47 ns (slow corner), hold +0.130 ns (fast), 46.76 mW at
130 MHz, 53,173 synthesized cells, a clock insertion of 1.884 ns with 0.468 ns of skew, and a
``sym_clk`` clear tree of 2.443 ns against its aim of 3.22 ns. ``frx_x2`` signed off with setup
+0.467 ns and hold +0.154 ns, but its LEF comparison failed: 506 of its 529 pins stood elsewhere
than in release 4.0's LEF.

``frx`` takes its pins from a table of release 1.1's pins. ``frx_x2`` had none: its floorplan
placed each interface's pins by edge in the order of the netlist's ports, and the pin placer
spread them along the edge by the placement of the cells that they feed. Release 4.1 kept
release 4.0's RTL, so its pins came out where release 4.0 had them. The corrected RTL moves
cells, and with them the pins. ``frx_x2`` now takes its pins from a table too, written by
``scripts/pin_table.py`` from the committed LEF summary of release 4.0 (run R40), commit 3d1bf21.
The specification's timing exceptions table cites R50's exception check, which the new runs
repeat (2,724 excepted endpoints).

R51 rebuilt ``frx_x2`` alone at commit 3d1bf21 (``make LEVEL=frx_x2 signoff-build``) to check
the table: its floorplan placed all 527 signal pins from the table, and placement met setup with
+0.409 ns. The session ended during its routing, which stopped the run before sign-off, and its
build folder went with it. Record run R52 repeats both macros at a later commit.
