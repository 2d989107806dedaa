R30: release 3.0
================

R30 ran ``make release`` in a clean clone of commit 65f7312, the commit that carries run R29's
record: a rebuild from synthesis at 7.69 ns to GDS and the views, a whole sign-off with the
release bars of the 130 MHz grade and then of the 118 MHz grade on the same routed database,
and the project's own checks. It took 84 minutes at eight threads.

.. code-block:: text

   frx_130: SIGNOFF PASS frx_130: 30 passed; not applicable: frozen, rebuilt, levels, faults
   frx: SIGNOFF PASS frx: 30 passed; not applicable: frozen, rebuilt, levels, faults
   verif: pass
   verif-reset-gates: pass
   clock-report: pass
   reset-paths: pass
   exceptions: pass
   ir: pass
   test-ir: pass
   prove-mutants: pass
   catch-mutants: pass
   check-floorplan: pass
   full-nets: pass
   mode-timing: pass
   lef-compare: pass

Both configurations compared their figures with R29's record and passed, with nothing open, and
the lock check compared the locked testbench, cases, pending list and both grades' limits. The
bench's twelve runs passed at 7.69 ns and at 8.47 ns, on the RTL and on the synthesized and
routed netlists. ``tb/pending`` is empty.

Every figure of R29 repeated: setup +0.308 ns at 7.69 ns and +1.088 ns at 8.47 ns, hold +0.136 ns,
130.04 and 118.06 Msym/s, insertion 1.823 ns, skew 0.368 ns, port registers within 0.271 ns,
drop 0.064% at sign-off and 0.376% / 0.602% in ``make ir``. The views are byte for byte R29's,
except the GDS, whose records differ only in the dates of its library and structure headers.
``runs/signoff_excerpt.txt`` and ``runs/timing_excerpt.txt`` hold the sign-off's lines and the
worst paths of this run.

Not run: the kit's extra and density DRC rules, which the sign-off leaves out above 10,000 cells
in a release.
