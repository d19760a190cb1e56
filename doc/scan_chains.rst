Neston-SPP scan chains
======================

Neston-SPP has 68 scan chains. Each of the eight tiles holds eight chains of
its own, and the top holds four chains of its own registers. Every chain runs
from one bit of ``scan_in`` to the same bit of ``scan_out`` and stays within one
scan phase, so you shift the group with the four phase clocks of the plan (see
Plan, Scan and test).

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers in
     - Ports
     - Scan clock
   * - 0 to 7, 32 to 39
     - ``u_tile0``, ``u_tile4``
     - ``scan_in[7:0]``, ``scan_in[39:32]`` and the same bits of ``scan_out``
     - ``scan_clk0``
   * - 8 to 15, 40 to 47
     - ``u_tile1``, ``u_tile5``
     - ``scan_in[15:8]``, ``scan_in[47:40]``
     - ``scan_clk1``
   * - 16 to 23, 48 to 55
     - ``u_tile2``, ``u_tile6``
     - ``scan_in[23:16]``, ``scan_in[55:48]``
     - ``scan_clk2``
   * - 24 to 31, 56 to 63
     - ``u_tile3``, ``u_tile7``
     - ``scan_in[31:24]``, ``scan_in[63:56]``
     - ``scan_clk3``
   * - 64 to 67
     - the top
     - ``scan_in[67:64]``
     - ``scan_clk0``

Inside a tile, a chain runs through the registers of one clock gate after another, and through each
gate's registers by place, so that only 52 of a tile's 10,371 shift hops join two clock gates. The
top's own chains run by place. Every chain at both levels begins and ends on a register of the core
clock's domain, so ``scan_in`` and ``scan_out`` never meet the ring clock's domain. Chain lengths are
1,297 or 1,298 registers in a tile and 1,007 or 1,008 in the top.

Inside a tile, chain *k* of tile *t* uses the tile's own ``scan_in[k]`` and
``scan_out[k]`` and its ``scan_clk``. The kit's scan flops (SDFH) have only a QN
output, and the router adds inverters on some scan nets, so a register can hold
the bit that was shifted in or its complement. The chain definition gives both
for every register.

Chain definition file
---------------------

``make handoff`` writes one definition for the tile (``spp_tile.chains``, 8
chains) and one for the group (``spp_top.chains``, 68 chains). Each is traced
from the level's final netlist and written only where it agrees with the order
in which the scan stitch linked the registers. Lines that start with ``#`` are
comments, and the other lines are these:

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
   * - ``design NAME``
     - the module whose ports the chains use, once, ahead of the chains
   * - ``chain N scan_in PORT scan_out PORT clock PORT length L output POLARITY``
     - opens chain N, which is named by its ``scan_out`` bit. L is the number
       of registers, and POLARITY says whether ``scan_out`` gives the shifted
       bit as it is (``true``) or complemented (``inverted``).
   * - ``I POLARITY REGISTER``
     - the I-th register from ``scan_in``, counted from 1, and whether it holds
       the bit shifted in at ``scan_in`` as it is or complemented
   * - ``end``
     - closes the chain

Register names are the netlist's instance names without Verilog escapes, and
``/`` separates a tile instance from the register inside it. For example:

.. code-block:: text

   design spp_top
   chain 9 scan_in scan_in[9] scan_out scan_out[9] clock scan_clk1 length 1297 output inverted
   1 true u_tile1/g_vc[1].u_skid.g_entry[0].flit[186]$_DFF_P_
   2 inverted u_tile1/g_vc[1].u_skid.g_entry[0].flit[157]$_DFF_P_

After L shift cycles, register I holds the bit that entered at ``scan_in`` in
cycle L − I + 1, complemented where its polarity is ``inverted``. A bit leaves
``scan_out`` L cycles after it entered, complemented where the chain's output
is ``inverted``.

The scan shift simulation (``make scan-shift-tile``, ``make scan-shift-top``)
reads the definition. It traces every chain in the netlist under test and fails
when a port, clock, length, register order or polarity differs from the file.
It then shifts a random pattern through all chains at once and checks each
``scan_out`` against the length and output polarity of the file.

DEF scan chains
---------------

The hand-off DEF of each level carries a ``SCANCHAINS`` section with the chains
whose registers that layout holds. The tile's DEF has its 8 chains, and the
top's DEF has the top's 4 chains, since the tiles' chains run inside the tile
cells. Each chain is named ``chainN``, starts at its ``scan_in`` pin, lists its
registers as one ordered list with ``( IN SI ) ( OUT QN )``, and stops at its
``scan_out`` pin. Its partition is named after its scan clock, so only chains of
one phase can trade registers if you reorder them. The DEF gives no polarity,
so take polarities from the definition file. The hand-off build reads each DEF
back and fails if its chains differ from the definition.
