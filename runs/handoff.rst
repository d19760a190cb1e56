Hand-off build of the routed group
==================================

``make handoff`` was run at commit ee8908a on the routed tile and group of commit 8fffd47. The layout
stages were held as built (``make -o`` on their stamps), so only the group's views and abstract, the GDS
merge, the chain definitions, the shift simulations, the drop runs and the copies ran. It took 85
seconds on 2 threads and wrote 59 files (689 MB) with their manifest. The group's views and abstract
had been written again before it, each corner and the abstract in a session of its own, in 39 seconds
with the GDS merge.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Tile
     - Group
   * - Liberty conditions against the kit's library of each corner
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, process 1
     - the same
   * - median delay of the Liberty arcs, SS, TT and FF
     - 383.3, 276.0, 219.5 ps
     - 702.7, 528.9, 432.8 ps
   * - chain definition against the stitch's lists and the final netlist
     - 8 chains, 10,379 registers
     - 68 chains, 87,063 registers
   * - shift simulation of the hand-off netlists by the definition
     - 1,362-bit pattern, no bit wrong
     - 68 chains on 4 phases, no bit wrong
   * - DEF ``SCANCHAINS`` read back against the definition
     - 8 chains match
     - 4 chains match
   * - static drop at 1.25 times peak, levels added
     - VDD 1.26%, VSS 1.16%
     - VDD 3.29%, VSS 3.25% against 3%: fail
   * - static drop in shift, levels added
     - VDD 0.31%, VSS 0.32%
     - VDD 0.77%, VSS 0.79%

The scan clocks that the trace found agree with the plan: tiles *k* and *k* + 4 shift on
``scan_clk``\ *k*, and the top's four chains on ``scan_clk0``. A chain passes up to 78 inverters
besides its registers, always an even number between two registers, so in this layout every register at
an odd position holds the bit as shifted in and every other one its complement.

Planted faults
--------------

``make handoff-faults`` spoiled a copy of one input for each check. With registers 5 and 6 of chain 64
swapped in the group's definition, the shift simulation still passed, because the swap changes neither
length nor polarity, and the trace stopped the run:

.. code-block:: text

   scan: MISMATCH chain 64 differs at register 5: defined u_col2.flit_inverted[109]$_DFF_P_, linked u_col2.flit_inverted[21]$_DFF_P_
   scan: 1 mismatches between the netlist and the definition
   SCAN SHIFT PASS
   scan: FAIL, the netlist differs from the chain definition

The same file failed against the DEF's chains (``chain64 differs from the definition at register 5``).
A flipped output polarity failed both the trace and the simulation (``scan_out[5] behaves as a chain
of 1298 flops, not inverting``), and a flipped register polarity failed the trace. The SS view given as
the FF view failed on its conditions and library name. An SS view with the FF conditions written into
its header failed on the delay order, which is what a view written with several corners loaded would
show. A file in the folder without a recorded origin stopped the manifest. ``make check-power-faults``
stopped the drop map on a report whose worst drop differed from the voltages and on an unparsed
voltage line.

Open and unchecked
------------------

The static drop at peak misses the specification's 3% per rail when the levels are added, as in the
project checks, and the summary says so. The views' writer warns that it leaves out path exceptions
with ``-through`` or ``-to`` (``write_timing_model``), so the group's view of such paths may be tighter
than its own timing. The SPEF files are the flow's extraction, and sign-off extracts afresh; the two
were not compared. No sign-off run was made on the hand-off files, and the abstracts were not checked
against their GDS here.
