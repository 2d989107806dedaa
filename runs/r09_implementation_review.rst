R09: constants of the standard, and the ECO stage
=================================================

A review of the block after R08 read the model's typed constants against the text of ETSI EN
302 307-1 V1.4.1 and found three wrong (findings R-01 to R-03 in the design review). The new
model test ``model/tests/test_standard.py`` holds every label table, the ring ratios, SOF, the
PLS code's generator rows and its scrambling sequence to figures typed in the test. Run on the
constants as they were, it failed 11 of its 18 cases:

.. code-block:: text

   FAILED tests/test_standard.py::test_8psk_labels - AssertionError: label 001
   FAILED tests/test_standard.py::test_32apsk_labels[24] - AssertionError: label...
   FAILED tests/test_standard.py::test_pls_code[4-3] - assert [1, 1, 0, 1, 1, 0,...
   FAILED tests/test_standard.py::test_pls_scramble_receiver - AssertionError: a...
   11 failed, 7 passed in 0.47s

After the model was corrected, the lane was changed to demap 8PSK in a frame turned by -22.5
degrees and to choose each 32APSK outer-ring parity by the exact sign of its projection
difference, and the header decoder took the standard's scrambling sequence. The cases were
regenerated, and every bench run and unit bench passed with the LLRs bit-exact to the model.
Synthesis gave 56,094 cells, 691 more than R08, most of them in the lane's new choices.

R09 was ``make signoff`` in a clean clone of that RTL with R08's flow. Every check passed but
two:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 371 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew8249/X 304.9 fF (at most 300)
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.02266, recorded as 0.54163 (within 0.169)

The worst setup path ran from ``u_dint_rd.member[1]`` to ``u_dint_ctl.bank_addr[34]``
through three weak gates that each drive 110 to 155 fF of wire, with 1.0 to 1.5 ns slews. The
routed flow had reported +0.45 ns for the same design. Read back into the flow with the
extracted capacitance multiplied by 1.12, the path's data arrival came within 0.11 ns of
sign-off's, and the buffer's net came to 303 fF: sign-off takes the slow corner's wires at
1.12 times the extraction, the flow at 1.00, and weak drivers of long wires feel that most.
A repair round after hold repair at global routing was tried first and judged there. It left
one net at 336 fF on the global routes, because legalization and rerouting move wires after
every estimate, so it was dropped.

The fix is an ECO stage on the routed database (``flow/eco.tcl``, specification section
Layout stages). It extracts the routed wires, scales them per corner as sign-off does, repairs
capacitance, setup and hold with small margins and routes again only the nets of the cells it
changed. On R09's layout it changed 17 cells (one ``nor2b_1`` on the worst path became
``nor2b_2``, two ``buf_1`` drivers became ``buf_2``, and 7 hold buffers were added) and routed
29 nets again, with no router violation and no antenna fault. Sign-off's electrical, slack,
routing, antenna, clocks and equivalence checks on the result then passed, with setup +0.52 ns
and hold +0.077 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
     - R09 layout after the ECO (sign-off checks named above)
   * - Setup slack, func, slow corner
     - +0.542 ns
     - +0.023 ns
     - +0.520 ns
   * - Hold slack, worst over modes and corners
     - +0.102 ns
     - +0.077 ns (shift, fast corner)
     - +0.077 ns
   * - Capacitance over its limit
     - none
     - 1 pin, 304.9 fF against 300 fF
     - none
   * - Synthesized cells
     - 55,403
     - 56,094
     - 56,094
   * - sym_clk insertion and skew (own script)
     - 1.746 ns and 0.336 ns
     - 1.638 ns and 0.298 ns
     - not run
   * - Power on the workload, typical corner
     - 58.7 mW
     - 58.9 mW
     - not run
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (the same survivors)
     - not run

The same commit series added the project's exception check, the chip's TopMetal2 feed for both
drop figures, the proofs and unit bench for the two surviving mutants, the stand-alone
constraints of the hand-off views and the model's capture comparison. None of them ran in R09,
which was cloned before they landed. Run R10 took all of them through a whole sign-off.
