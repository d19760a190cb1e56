Flat hold at the column outputs in test
=======================================

The column channels leave the group from the top's own registers (``u_col<c>.flit_inverted``) through
one output buffer each, and in scan shift and scan capture they are timed to phase 0 with 1.0 ns outside
on each side and a hold budget of 0. Their budgets count from the mean clock arrival, which the
constraints turn into a reference register: the register nearest the mean arrival of the clock's
registers.

On the routed layouts of commit 8fffd47, ``make check-flat-timing`` failed hold at FF in shift and in
capture at two column outputs, while the sign-off of the top met hold there.

.. list-table::
   :header-rows: 1

   * - Output, shift and capture, FF
     - Flat timing
     - Sign-off of the top
   * - ``col0_flit[199]``
     - −3.7 ps
     - +55.3 ps
   * - ``col0_flit[49]``
     - −0.2 ps
     - +60.4 ps

Cause
-----

The path lies wholly in the top. ``u_col0.flit_inverted[199]`` drives ``output2469`` and the port, and
no tile cell is on it, so the tile's timing view and its netlist give the same path. The two timings
differ in the outside clock that the hold check is held to.

Flat, the tiles are netlists, and the mean of ``scan_clk0`` takes in the 20,758 registers of tiles 0
and 4 beside the top's 4,031. The tiles' registers arrive about 26 ps after the top's at FF (mean
284.7 ps against 259.0 ps), so the reference became ``u_tile4/g_vc[1].u_skid.g_entry[4].flit[43]``.
The top's sign-off reads the tiles as macros, whose registers are no sinks of the tree, and takes
``u_col7.side_inverted[15]``, a register of the top. A tile register never launches or captures a
column channel, so the column channels' outside clock is the mean of the top's own registers, which is
also where the plan holds port registers to within 30 ps of the mean.

The two timers also take a reference register's arrival differently in a hold check. The router
takes its late arrival (with the 5% late derate) and credits the clock path that it shares with the
launching register. The sign-off's timer takes the early arrival, as on the data path, with no
credit. Both take 8 ps of hold uncertainty, and no ``set_clock_latency`` is set in either.

The extractions differ too. The flat check reads the router's own extraction of the top, and the
sign-off extracts the layout again. Both use the kit's one set of rules for every corner, and the
sign-off's reads 4% to 8% more capacitance on the nets of this path, which delays the launching
clock by 5.4 ps.

These are the lines of the two reports for ``col0_flit[199]`` in shift at FF (``report_checks
-path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 2``):

.. list-table::
   :header-rows: 1

   * - Term
     - Flat timing, before
     - Sign-off of the top
   * - clock at ``u_col0.flit_inverted[199]/CLK``
     - 235.74 ps
     - 241.09 ps
   * - clock to output, buffer and port wire
     - 67.98 ps
     - 68.62 ps
   * - data arrival
     - 303.72 ps
     - 309.71 ps
   * - reference register
     - ``u_tile4/g_vc[1].u_skid.g_entry[4].flit[43]``
     - ``u_col7.side_inverted[15]``
   * - its arrival
     - 299.45 ps (late)
     - 246.39 ps (early)
   * - uncertainty, reconvergence
     - +8.00, 0.00 ps
     - +8.00, 0.00 ps
   * - required
     - 307.45 ps
     - 254.39 ps
   * - slack
     - −3.73 ps
     - +55.32 ps

Taking the terms one at a time in flat sessions of the router gives the 59.0 ps between them:

.. list-table::
   :header-rows: 1

   * - Step
     - Slack
     - Change
   * - flat timing as checked
     - −3.73 ps
     -
   * - reference moved to ``u_col7.side_inverted[15]`` (late 276.00 ps, 14.06 ps credited)
     - +33.77 ps
     - +37.50 ps
   * - the sign-off's extraction of the top
     - +35.72 ps
     - +1.95 ps
   * - the sign-off's timer (early arrival 246.39 ps, no credit)
     - +55.32 ps
     - +19.60 ps

With the outside clock exactly at the top's mean (263.6 ps) and 8 ps of uncertainty, the path has
+38.1 ps. Even at the mean of all phase 0 registers (280.5 ps), it has +15.2 ps on the router's
extraction. Only the router's late arrival at a tile register fails it.

Fix
---

Sign-off's figure is the right one, and no change of the layout or the constraints is needed. The
flat script now reads the port budgets as the top's sign-off does. After the constraints are read, it
finds the top's register nearest the mean of the top's own registers for each clock, and every port
whose paths reach only the top's registers counts from it. Ports that reach a tile register keep the
constraints' reference. A port delay that cannot be read back stops the check. The full paths in the
flat report now show the clock paths expanded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold ``col0_flit[199]``, shift and capture, FF
     - −3.7 ps
     - +34.0 ps
   * - hold ``col0_flit[49]``, shift and capture, FF
     - −0.2 ps
     - +37.5 ps
   * - flat hold WNS, shift and capture, FF
     - −3.7 ps
     - +5.1 ps (``lnk0_side[13]``)
   * - flat setup WNS, functional, SS and FF
     - +4.6 ps, +169.7 ps
     - +4.6 ps, +161.1 ps
   * - flat setup WNS, capture, SS
     - +390.0 ps
     - +424.7 ps
   * - top's ports moved to the top's registers
     -
     - 2,301 in each mode
   * - ``make check-flat-timing``
     - FAIL
     - PASS

The skew and scan phase checks, which share the loading script, gave the same figures as before. The
check was seen to fail on two bad inputs. With the column outputs' hold budget set to −40 ps in shift,
it failed at ``col0_flit[199]`` with −6.0 ps. With a rise-only output delay on ``col0_flit[0]``, it
stopped with an unparsed port delay.

Open
----

The link and scan ports of tiles 0 and 4 still count from the mean of all phase 0 registers, which a
tile register stands for. The top's sign-off counts them from the top's register, but it has no path
behind them in test, since the tile's view carries the functional clock alone. Counted from the top's
register, ``lnk0_side[13]`` would miss hold by 14.3 ps in shift at FF. The integration notes do not
say which registers set the outside clock of these ports, and that must be settled before the flat
check is taken as sign-off for them.

With the sign-off's extraction of both levels, the functional request path across the tile edge has
+6.5 ps at SS against +4.6 ps on the router's. The whole sign-off was not run again.
