Kokum-PIB timing
================

Kokum-PIB runs on two clocks that share no phase: the core clock ``clk`` and the
register ring's ``ring_clk``. The top ``kokum_pib`` and the hardened slice
``pib_slice`` are signed off on their own, each in two modes, so every level has
one SDC file per mode under ``constraints/``. The top's port budgets are the
specification's. The slice's budgets are our own and are derived below from the
top's floorplan (Kokum-PIB plan, Floorplan).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 8.0 ns
     - 10 ns

Uncertainty is 30 ps for setup and 10 ps for hold on both clocks in both modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Left free
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - nothing
   * - ``shift``
     - ``test_mode`` = 1
     - ``scan_en``, so that its tree, the shift paths and the capture paths are all timed

Every cell and net gets a 5% derate, early and late. The fakeram macros have only
a typical Liberty view, so their delays are derated by 10% at every corner, and
slack on their paths is an estimate. Every input, the clocks included, is driven
by a BUFx2_ASAP7_75t_R and every output carries 4 fF, at both levels.

Port delays count from the mean clock arrival at the level's own registers. The
SDC sources the sign-off procedures (``/opt/signoff/sdc.tcl``) and takes the reference
register from ``at_mean_arrival``. Before the clock tree is built the delays count
from the clock edge, so the flow must source the SDC again after the tree.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` budget
     - ``shift`` budget
   * - ``rec_*``
     - ``clk``
     - input 400 ps
     - input 3.0 ns
   * - ``cap_close_req``, ``cap_ready``
     - ``clk``
     - output 500 ps
     - output 3.0 ns
   * - ``post_*``
     - ``clk``
     - output 450 ps
     - output 3.0 ns
   * - ``ring_i_*``, ``ring_o_*``
     - ``ring_clk``
     - 3.6 ns in and out
     - 3.0 ns in and out
   * - ``scan_in``, ``scan_out`` (chains on ``clk``)
     - ``clk``
     - 100 ps in and out
     - 3.0 ns in and out
   * - ``scan_in``, ``scan_out`` (chains on ``ring_clk``)
     - ``ring_clk``
     - 3.6 ns in and out
     - 3.0 ns in and out
   * - ``scan_en``
     - both
     - held at 0
     - input 3.0 ns on each clock
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous, bounded at 1000 ps
     - asynchronous, bounded at 1000 ps

The minimum delay is 0 on every clocked port, so hold is checked with no credit
for the far end's clock-to-output. The specification gives no budget for the scan
ports in ``func``, where nothing outside reads them. We time them anyway, with
100 ps outside, so that no port needs an exception: the chains of slices 0 to
3 leave on the west edge and those of slices 4 to 7 on the east edge, and up to
500 um of channel wire from slice 3 or 4 must fit in the period. The top's
sign-off configuration holds the SDC to that figure.

Slice port budgets
------------------

Each budget splits the core period between the top's side of a path and the
slice's side. The slice registers every input and output at its boundary (Kokum-PIB
plan, Slice), so it needs little of the period, and the margin goes to the top's
long wires. The top's side is estimated from these figures, read with our timer
on the kit's SS Liberty (0.63 V, 100 C):

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - register clock-to-output
     - 72 ps (SDFHx1, light load) to 149 ps (DFFHQNx1 into 13.5 fF), taken as 100 ps
   * - register setup
     - 21 ps (DFFHQNx1) to 40 ps (SDFHx1), taken as 40 ps
   * - repeated wire on M4 to M7, with 30% coupling added to the platform's wire capacitance
     - 52 ps per 100 um with BUFx12f every 150 um, 70 ps with BUFx8, 98 ps with BUFx4, taken as 70 ps
   * - 8-input OR (OR4 then OR2)
     - 100 ps
   * - clock arrival between a top register and a slice register
     - 50 ps, since each level keeps its port registers near its own mean arrival

The top's side is the path below, plus the 5% late derate, plus the 50 ps of clock
arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Far end
     - Top's side
     - Estimate
     - Budget
     - Slice keeps
   * - ``ins_*`` (input)
     - trunk retiming register, about 210 um away
     - 100 + 147 wire + 30 taps and pin buffer
     - 341 ps
     - 500 ps
     - 470 ps
   * - ``rst_n`` (input)
     - top reset pipeline register, up to 420 um away
     - 100 + 294 wire
     - 464 ps
     - 550 ps
     - 420 ps
   * - ``sl_full``, ``sl_idle`` (output)
     - ``cap_close_req`` register at the north centre, up to 420 um away
     - 294 wire + 100 OR + 30 AND + 40 setup
     - 537 ps
     - 600 ps
     - 370 ps
   * - ``pst_valid``, ``pst_hdr``, ``pst_last``, ``pst_data`` (output)
     - first merge node's landing buffer, about 100 um away
     - 70 wire + 40 write select + 40 setup
     - 208 ps
     - 300 ps
     - 670 ps
   * - ``pst_credit`` (input)
     - merge node's credit register, about 100 um away
     - 100 + 70 wire
     - 229 ps
     - 300 ps
     - 670 ps

"Slice keeps" is the period less the budget and the 30 ps of uncertainty. It
covers the pin buffer and the boundary register. The 370 ps on the status outputs
leaves room for a register near the north pins and two or three gates after it.

The ring ports use ``ring_clk``. A ring hop runs from one node's register to the
next node's register, through the first node's output path, the wire between them
and the second node's input path. Each node gets 3.6 ns on each side, which is the
specification's figure at the top's ring ports, and the 0.8 ns left covers the wire
(about 1,100 um). The slice's ring budget is therefore 3.6 + 0.8 = 4.4 ns, in and
out, which leaves 3.57 ns inside. This also holds where the top's ports meet slice 0
and slice 7, and where ``ring_rst_n`` runs from the west end to slice 7 (about 1 mm).

Scan ports connect straight to top ports on the west edge (slices 0 to 3) or the
east edge (slices 4 to 7), up to 500 um from a slice pin (about 370 ps with
derate). In ``func`` that wire and the top's 100 ps give the slice 550 ps, and a ring chain gets the ring budget of 4.4 ns. In
``shift`` every slice port gets 3.5 ns, which is the top's 3.0 ns plus the wire
rounded up. ``scan_en`` gets 4.0 ns, because its tree spans the strip.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``ins_*``
     - input 500 ps
     - input 3.5 ns
   * - ``rst_n``
     - input 550 ps
     - input 3.5 ns
   * - ``sl_full``, ``sl_idle``
     - output 600 ps
     - output 3.5 ns
   * - ``pst_*``
     - 300 ps in and out
     - 3.5 ns in and out
   * - ``ring_rst_n``, ``ring_i_*``, ``ring_o_*``
     - 4.4 ns in and out
     - 3.5 ns in and out
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - 550 ps in and out
     - 3.5 ns in and out
   * - ``scan_in[3]``, ``scan_out[3]``
     - 4.4 ns in and out, on ``ring_clk``
     - 3.5 ns in and out, on ``ring_clk``
   * - ``scan_en``
     - held at 0
     - input 4.0 ns on each clock
   * - ``test_mode``
     - held at 0
     - held at 1

The slice's sign-off configuration holds its SDC to these figures, as the locked
limits do for the top.

Scan chains and clocks
----------------------

The chains never change clock. Port delays refer to each chain's own clock:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains on ``clk``
     - Chains on ``ring_clk``
   * - ``pib_slice``
     - 0, 1, 2
     - 3
   * - ``kokum_pib``
     - 4s, 4s+1, 4s+2 (chain 0 to 2 of slice s), 32 to 36
     - 4s+3 (chain 3 of slice s), 37

Exceptions
----------

Each exception stands in the SDC with its reason right above it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Where
     - Reason
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - ``func``, both levels
     - Functional mode holds the test controls off.
   * - ``set_case_analysis 1`` on ``test_mode``
     - ``shift``, both levels
     - Test mode is static during scan. ``scan_en`` stays free.
   * - 10% cell delay derate on the fakeram lib cells
     - slice, both modes
     - The macros have only a typical view.
   * - ``set_max_delay -ignore_clock_latency 1000`` and ``set_false_path -hold`` between ``clk`` and ``ring_clk``, each way
     - ``func``, both levels
     - Crossings only, see below.
   * - The same bound at 10000 ps
     - ``shift``, both levels
     - Both clocks run at 10 ns there. ``scan_en``, timed against ``clk``, also reaches ``ring_clk`` flops through this bound.
   * - ``set_max_delay -ignore_clock_latency 1000`` and ``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``
     - top, both modes
     - Asynchronous resets that reach only their reset synchronizers.

There is no multicycle path and no false path inside one clock.

Crossings
---------

``clk`` and ``ring_clk`` meet only in the ring nodes (``u_ring`` in each slice,
``u_top_ring`` at the top) and in the top's reset synchronizers.

- Single-bit levels (request, acknowledge, ``need_all``, pending) cross through a
  two-flop ``pib_sync``.
- Multi-bit words (the configuration staging word, the counter snapshots) are
  loaded no later than the edge that raises their request. They are held until
  the acknowledge returns, and the far side takes them only on its synchronized
  copy of the request.
- ``rst_n`` and ``ring_rst_n`` assert asynchronously at the top and release through
  ``pib_reset_sync`` on their own clock. Slices get registered, synchronous copies
  and time them as ordinary inputs.

The bound on a crossing follows from the request. The far side samples a held word
at the earliest one edge after the request leaves the second synchronizer stage.
That is at least two periods of the receiving clock after the request first
arrives. A word that settles within one core period, counted from its launching
clock pin, therefore has a full core period of margin in either direction. We bound
every path between the clocks at 1000 ps in ``func``. Hold between unrelated clocks
has no meaning, so it is not checked. We never use a full false path or clock
groups, so the bound stays in force.

The sign-off configurations list the crossings by scheme:

.. list-table::
   :header-rows: 1

   * - Scheme
     - Matches
     - Modes
   * - reset
     - ``rst_n``, ``ring_rst_n`` (top)
     - ``func``, and a separate ``shift`` entry, because the synchronizers are not bypassed in test mode
   * - synchroniser
     - ``u_ring.*`` or ``u_top_ring.*`` into a ``pib_sync`` first stage (``*stage1*``)
     - both
   * - qualified
     - every other crossing out of ``u_ring.*`` or ``u_top_ring.*``
     - both

Use in the flow
---------------

The flow reads the same files. It sources them again after the clock tree, with
``clock_tree_built`` set, so that port delays take the reference register.
Every stage reads timing as sign-off does: the tables with these files'
derates, uncertainty and budgets, the slices' views at the top and, after
routing, extracted parasitics, with no share on late data and no crosstalk
(run record "Flow timing against sign-off"). Setup repair at placement keeps
20 ps of margin, hold repair 5 ps at both levels, and the ECO at the top 40 ps
of setup for the views' optimism at the slice boundary.

The layout tool's timer differs from sign-off's in three places that the
correlation of the frozen release shows:

- Its extraction reads about 8% more net capacitance, so long-wire paths read
  13 to 23 ps worse in the flow.
- On an output's setup check it takes the reference register's early clock
  arrival, so outputs read 26 to 75 ps worse in the flow.
- Under a bound that ignores clock latency it drops the reference register's
  arrival from an input delay, so ``scan_en`` into the slices reads 250 to 400
  ps better in the flow, against more than 4 ns of slack.

The shift paths between flops are timed in ``func`` as well, because the scan
flop's SI check does not depend on SE. The ``scan_en`` tree, and its hold into the
SRAM enables and the clock gates, are timed only in ``shift``. Hold repair must
therefore also see the ``shift`` file, for example as a second scene. The
fakeram inputs need about 60 ps of hold.

The slice's timing views for the top are written from
``constraints/pib_slice.views.sdc``, with one corner loaded per session. That file
has the ``func`` periods and propagated clocks and nothing else that changes the
model:

- It sets no driving cell, because the model would count it into every arc.
- ``test_mode`` and ``scan_en`` stay free. Case analysis would drop their arcs, and
  the top could then not time ``scan_en`` into the slices in ``shift``.
- It sets no uncertainty, which the top applies to the model itself.
- It sets the slice's 5% cell and net derates. The model writes them into its
  setup and hold checks only, whose insides (the slice's clock latency and the
  data path to the first register) the top cannot derate, and leaves its delay
  arcs without them, so that the top derates those once. Without them the views
  read every input path better than flat timing by 5% of that latency and
  delay: 20.5 ps on the worst boundary setup path at SS and up to 37 ps on the
  ring inputs (run record "Slice views at the boundary").
- The slice's 10% derate on the SRAMs is not needed in the views,
  because no slice port reaches an SRAM pin or is reached from one. A query by
  hand on the final slice of commit ``c80ef87`` (SS, ``func`` constraints, its
  extracted parasitics) found no path from an input to an SRAM input and none
  from an SRAM to an output.
