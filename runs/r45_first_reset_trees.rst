R45: first reset trees, laid out again by repair
================================================

R45 built the clear nets of both synchronizers and ``scan_en`` as trees in the placement stage
of both macros (``make place``, eight threads), right after global placement and the port
buffers, and left the trees' nets and buffers free for the stage's later repair. The
synchronizers were already held beside their reset pins. The placement stage's check then
read the trees as design repair and setup repair had left them.

.. list-table:: ``sym_clk`` clear net at the end of placement, ideal clocks, slow corner
   :header-rows: 1

   * - Figure
     - ``frx``
     - ``frx_x2``
   * - repeaters, levels, longest string
     - 447, 40, 11
     - 341, 42, 20
   * - latest arrival, recovery slack
     - 6.894 ns, +0.308 ns
     - 7.726 ns, +0.236 ns
   * - ``scan_en``: repeaters, levels, longest string
     - 1,212, 17, 6
     - not read
   * - ``test_mode``: repeaters, longest string
     - 7, 7
     - not read

Design repair had buffered the trees again against slew (94 ``load_slew`` and 58 ``fanout``
buffers on the ``frx`` clear net) after setup repair had taken out buffers on the reset paths,
and setup repair had sized 276 of the tree's buffers down to ``sg13g2_buf_1`` wherever recovery
had slack. ``scan_en`` came back with 390 ``rebuffer`` inverters. ``test_mode`` became a string of
7 slew buffers, because its select now stood at the west edge while the pin is on the south
edge.

.. code-block:: text

   reset: u_rst_sym  _005259_   1432 loads, 1431 clear pins,  447 repeaters, 40 levels, longest string 11
   reset: _005259_ holds a string of 11 repeaters, over its aim of 4
   [INFO RSZ-0059] Removed 2641 buffers.
   [INFO RSZ-0051] Resized 12295 instances: 4781 up, 0 up match, 7514 down, 0 VT

The fix, in R46, marks every net and buffer of a tree don't-touch once it is built (marking
only the nets still let setup repair size the buffers down), and builds ``test_mode`` as a tree
as well. The clock stage's split of clock gates then stopped on the mark (ODB-0373, a copy's
test enable joining a marked net), so the stage now takes each copy's test enable from the
nearest ``scan_en`` leaf with a free load and lifts the mark for that one connection.
