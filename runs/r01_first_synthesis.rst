R01: first synthesis of the whole block
=======================================

The integrated RTL (LANES = 1, commit "Wire the top level") was synthesized at 8.47 ns at the
slow corner with the flow's script (``make synth``), with every register kept and clock gates
inferred.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 58,803
   * - Logic cells (buffers and ties aside)
     - 56,443
   * - Registers
     - 6,837
   * - Inferred and wrapper clock gates
     - 11
   * - Standard-cell area
     - 838,817 um2
   * - Macro area
     - 1,086,975 um2

The unit syntheses that preceded it gave the demapper lane 16,014 cells, the front end 11,682,
the BCH decoder 12,926, the deinterleaver 4,511 and control and BIST about 4,800.

Lanes
-----

The requirements plan the block at about 32,000 cells and accept LANES = 1 or 2 once trial
synthesis gives the area. LANES = 1 gives 58,803 cells. LANES = 2 adds a second lane, doubles
the Chien search's positions per cycle and widens the gather. The frozen RTL was later
synthesized once at LANES = 2 with the same script, for the count alone: 76,159 cells, 7,885
registers and a worst slack of -1.22 ns by ideal clocks before repair. Its function was not
simulated. LANES = 1 is the nearer to 32,000 and is kept.

The count is 1.8 times the planned figure, within the specification's ceiling of 64,000 cells
and its synthesis allowance of 1.5 times that. The lane (16,014) and the front end (11,682) are
the largest units. Their area is an open item: the lane's 13 radius multiplies and the front
end's 704 bits of Walsh sums dominate.

Synthesis timing
----------------

Synthesis reported a worst slack of -1.32 ns by ideal clocks and fan-out wires before any repair
(``u_track.normal_im`` to ``u_hdr_dec.product_re``), and estimated the clock as met with 0.14 ns
to spare once buffered. Placement (R02) gives the figures that count.
