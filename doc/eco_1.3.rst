Release 1.3 ECO: saturating error counters
==========================================

Release 1.3 changes one rule of the port tile. ``LINK_CRC_ERRORS``,
``PACKET_CRC_ERRORS``, ``FRAMING_ERRORS``, ``ROUTE_DROPS`` and
``TIMEOUT_CLOSES`` hold at 0xFFFF_FFFF instead of wrapping, and ``FLITS_IN``
still wraps. A write still loads the written value and wins over a count in the
same cycle, and the counter counts on from what was written. Addresses, reset
values, ports and clocks stay as they are (Interface, Tile registers).

The change is made as an ECO on release 1.2's routed tile. Release 1.2's RTL and
scripts stay as they are, so that the build still makes its databases. The RTL,
bench and model changes are patches in ``eco/``, which the build applies to a
copy of the sources (``make eco-src``). The top keeps release 1.2's netlist,
placement and wires, and takes the ECO tile's abstract, timing views and GDS.

Netlist change
--------------

Each counter is a bank of 32 registers behind its own clock gate. The gate's
enable is high for a reset, for a write to the counter and for the counter's
event, and the registers then load the reset value, the written value or the
count. For the packet CRC counter the gate opens for every flit in its third
cycle (``flit_in_t3``), one cycle ahead of the CRC result, which settles too
late in the cycle for the enable.

The patched RTL holds the count when the counter reads all ones. The patch
holds the clock gate's enable low in that case instead, so the registers keep
their value. For each of the five counters::

    enable' = enable AND NOT (all_ones AND NOT write_hit AND NOT reset)

A reset and a write still open the gate, so a write at all ones loads its value
and the next count goes on from it. The data inputs of the registers are not
touched, so the late packet CRC result still only selects the increment, on the
same path as in release 1.2. ``FLITS_IN`` keeps its enable.

``make eco-patch`` derives the patch from the two netlists rather than from
this description. ``eco/derive_patch.py`` simulates release 1.2's routed
netlist and the patched RTL's synthesis from the same register and port values
(32,768 patterns, with whole buses often at all ones, at all ones but one bit,
or at a small register address, and with rare decodes reached more often). A
register behind a clock gate is compared by its next state, the enable
selecting between its data input and its own value. The registers whose next
state differs mark the change: the 160 bits of the five error counters, and
nothing else. For each counter the script forces the nets that reach all 32
registers to 0 and 1, and keeps the cheapest function of one such net that
makes every next state equal. It follows these rules:

* A clock gate's enable is preferred, since it is off the data path.
* A new enable may be high only where release 1.2's was. A gate that opened
  more often would still be correct, because its registers would load their own
  value, but they would then be clocked in idle.
* Inputs lie at most six cells from a register, so that the new logic does not
  hang on the incrementer's carry chain.
* The cell that drives the moved pin is a non-inverting x2 cell, and a term
  from input ports alone, such as the core reset, is joined in that cell.

The patch is then checked on 32,768 other patterns, and the check stops the
build if any clock gate opens where release 1.2's stayed shut. The sign-off's
equivalence check proves the routed ECO netlist against the patched RTL's
synthesis.

.. list-table:: Derived patch
   :header-rows: 1

   * - Counter
     - Moved pin
     - Cells
     - Copied from the new synthesis
     - Added gates
     - Inverters
   * - ``LINK_CRC_ERRORS``
     - clock gate enable
     - 11
     - 5
     - 4
     - 2
   * - ``PACKET_CRC_ERRORS``
     - input of the inverter that drives the enable
     - 16
     - 5
     - 7
     - 4
   * - ``FRAMING_ERRORS``
     - clock gate enable
     - 8
     - 7
     - 1
     - 0
   * - ``ROUTE_DROPS``
     - clock gate enable
     - 11
     - 7
     - 1
     - 3
   * - ``TIMEOUT_CLOSES``
     - clock gate enable
     - 12
     - 0
     - 10
     - 2

The all-ones detectors reuse release 1.2's own partial terms of each counter
where they lie within six cells of the registers, and the new synthesis's
where they do not.

In all 58 cells are added, 24 of them copied from the new synthesis, 23 added
gates and 11 inverters, and five pins are moved. No cell is removed, resized or
moved. Counts come from ``build/eco/spp_tile/patch.json``, which the build
writes again on every run.

Timing of the new logic
-----------------------

The enable is checked for setup at the clock gate, whose clock arrives about
85 ps ahead of the counter registers' at SS (137 ps against 222 ps). A path
into an enable therefore has the 943 ps period less that lead, the 28 ps
uncertainty and the gate's setup of 50 to 66 ps. Two kinds of path end there.

* From the counter's registers, through the detector (at most six existing
  cells and up to four added ones) and the last cell. These start at about
  330 ps and keep more than 200 ps.
* From the ``core_rst`` input, which has 330 ps of input delay in the tile's
  constraints, through release 1.2's enable logic and the last cell. The input
  delay counts from the registers' clock latency (240 ps), 102 ps later than
  the gate's clock, so about 416 ps are left from the port to the enable. The
  patch takes the reset from the port's buffer, never from the port, and joins
  it in the last cell.

For the packet CRC counter the gate's enable is built from registers and the
reset only, so the ECO adds nothing to the late CRC path.

.. list-table:: Timing of the tile, flow report on extracted wires
   :header-rows: 1

   * - Figure
     - Release 1.2
     - ECO
   * - Setup at SS, worst endpoint
     - +30.1 ps (``xb_req_head``)
     - +30.0 ps (``xb_req_head``); no gate enable among the paths listed
       down to +30.4 ps
   * - Hold at FF
     - +7.6 ps
     - +7.6 ps
   * - Hold buffers
     - 7.0% of cell area
     - 7.0% of cell area

The group's flat timing reads the reset from the top's reset register and not
from the tile's budget, and is run on the ECO group as a project check. Sign-off
figures come from the release run and stand in its record.

Scan
----

The ECO adds no register, so the chains and their definitions are release
1.2's. In shift, ``scan_en`` forces every clock gate open and the new logic has
no effect. In capture the new logic is live and is timed in the capture mode at
the scan clock's 4.0 ns, and the next state it gives is seen through the counter
registers on the chains. The scan shift simulation runs on the ECO netlists.
``make eco-faults`` measures the stuck-at coverage of the 58 new cells over one
capture cycle. It proves each fault on a cell pin either detected, with a
pattern that it then simulates on the whole netlist, or undetectable. Four of
the 500 faults are undetectable: each opens a counter's gate only in cycles
where its registers would load their own values.

Frozen table and bounds
-----------------------

The tile's sign-off configuration for the ECO compares the ECO layout with
release 1.2's routed DEF. It keeps the ports, the clock tree, the placement of
every start cell, the pin shapes and order, and the outline. Logic is not kept,
since the function changes. The fill cells are taken out before the new cells
are placed and put back after routing, and the placement check does not count
them, so no exception is listed.

The bounds below were set after the first trial runs of the ECO script, and
not before its first run.

.. list-table:: Bounds of the tile ECO, goals of its sign-off configuration
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - ``cells_added``
     - 60
     - the derived patch (58) and no repair cells
   * - ``cells_removed``
     - 0
     - the patch removes nothing
   * - ``cells_moved``
     - 0
     - every start cell is locked while the new cells are placed
   * - ``cells_resized``
     - 0
     - no repair runs after the patch
   * - ``nets_rerouted``
     - 250
     - the 58 new nets, the 5 nets whose pins moved, and about 135 existing
       nets that gain a new load and are routed again, plus the neighbours that
       the router moves to clear its own violations (206 in all on the release
       layout)

The top keeps its netlist, placement and wires, so ``cells_added``,
``cells_moved`` and ``nets_rerouted`` of the top are 0. Its GDS is merged again
with the ECO tile's GDS, and its timing is read with the ECO tile's views.

Targets
-------

Both ECO configurations (``signoff/spp_tile_eco.toml`` and
``signoff/spp_top_eco.toml``) include their level's locked limits, so every limit is
the same as release 1.2's. The ECO layouts must meet every target that release
1.2 met: setup and hold in every mode at SS and FF, flat timing of the group,
skew, scan phases, SLVT and hold-buffer shares, drop at 1.25 times peak and in
shift, and idle power. The project checks run on the ECO group with release
1.2's top and the ECO tile. The spine check stays open on the top's layout,
which is release 1.2's.

Verification
------------

The bench patch checks the new rule in every run: its scoreboard holds the five
error counters at all ones and lets ``FLITS_IN`` wrap when it compares a read.
The errors run goes on into a saturation sequence, so the bench keeps its twelve
runs. For each error counter on a tile of its own it writes 0xFFFF_FFFE, sends
one error and reads 0xFFFF_FFFF, sends three more and reads 0xFFFF_FFFF again,
writes a small value and reads it plus two after two errors. For four of them
it then writes during a stream of errors in every cycle, which meets a count at
0xFFFF_FFFF. A write that meets a ``TIMEOUT_CLOSES`` count is not simulated,
since a port can't close a packet in every cycle, and rests on the equivalence
proof. The sequence then saturates all five error counters, resets the ring
domain alone in mid-traffic and reads all ones from the first access on, and
resets the core domain and reads 0 from every counter of those tiles, with an
access in the first cycle after the reset. It takes
``FLITS_IN`` from 0xFFFF_FFFF to 0 with one flit. The model patch applies the
same rule, and its unit tests cover the same cases. Mutants run on the patched
RTL.
