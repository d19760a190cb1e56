Neston-SPP release 1.0
======================

Release 1.0 is the eight-port ingress group of commit eab0d8d: the RTL frozen at commit f7574b4, the
port tile hardened once and placed eight times, and the group top with its crossbar, allocator, column
channels and register ring, laid out in ASAP7 for a core clock of 1.06 GHz. Its figures come from the
release run of that commit, recorded in the release run record (runs/release_1.0.rst) and in the
README's table.

Contents
--------

You build every file of the release from the repository with ``make signoff`` and then ``make
handoff``, which writes them into ``build/handoff/`` with a manifest of sizes, SHA-256 sums, the commit
and the make target of each file. None of them is committed.

.. list-table::
   :header-rows: 1

   * - File (for ``spp_tile`` and ``spp_top``)
     - Made by
   * - ``NAME.gds``: the routed layout; the group's holds the eight tiles and the kit's cells
     - the layout flow's final stage, and the GDS merge for the group
   * - ``NAME.v``: the final netlist with its scan chains; ``NAME.synth.v``: the synthesized netlist
     - the layout flow, and synthesis
   * - ``NAME.lef``: the abstract
     - the router, from the level's own routed layout
   * - ``NAME.ss.lib``, ``NAME.tt.lib``, ``NAME.ff.lib``: timing views
     - the router, one corner in each session, from the functional constraints
   * - ``NAME.spef``: parasitics
     - the flow's extraction of the routed layout
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``, ``NAME.capture.sdc``
     - the committed constraints
   * - ``NAME.chains`` and ``NAME.def`` with its ``SCANCHAINS`` section
     - the chain definition script, from the netlist and the stitch's lists (Neston-SPP scan chains)
   * - ``ir/``: static drop at 1.25 times peak and in shift, per level and rail, with the worst
       instances, the feed points, drop maps and a summary
     - ``make check-ir`` and ``make ir-maps``

Integration notes describe the pins, clocks, resets, test modes, power and grid that the chip must
meet.

Open items
----------

The items that the release leaves open stand in ``signoff/pending`` with their figures and causes, and
the README lists them. Each is an open miss, not a waiver.

- The top's sign-off misses setup by 2.96 ps at SS at one endpoint of the allocator, so the group is
  not signed off.
- Flat timing of the group misses setup by 4.4 ps at SS in func on the same request path.
- SLVT is 42.6% of the top's cells against 35%, and hold buffers take 8.58% of its cell area against
  8%.
- The top's final global route leaves 11 gcell edges over capacity in the spine; detailed routing is
  clean.
- With ``CONTROL.timeout`` at 1, a tail two cycles behind its head is passed on where Interface has it
  follow a generated tail.

The release run of ``make handoff`` listed 59 files in its manifest, at commit eab0d8d with the run's
own updates to ``runs/`` not yet committed, which the manifest marks as a modified tree.
