Design review
=============

The plan of Vattern-DSP was reviewed against the requirements before design
work started, by working concrete cases through it. The table keeps each fault
that was shown, its severity, the fix that the specification now carries, and
the bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument. A second reading of the plan later added the cases R1 to R3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pipeline depth of 16 or 17 cycles is not a multiple of three. Channel 2
       then leaves in phase 0 of a later crossing, ``eng_sof`` marks the wrong
       word, and a strobe-stepped write pointer splits one crossing over two
       buffer addresses. An early strobe re-locked the east end while data was
       in flight.
     - serious
     - Depth of 18 cycles, stages added in threes. The strobe and valid bits
       travel with the energies and step ``eng_sof``, ``eng_valid`` and the
       write pointer.
     - ``workload`` (latency of all 12 channels), ``strobes`` and
       ``short_crossing`` (faults in mid-stream, every crossing checked)
   * - S2
     - Settings kept in ``pclk`` and copied to ``clk`` diverge when one reset
       acts alone. A short ``presetn`` during a coefficient read let a stale
       acknowledge end the next access. A write during ``rst_n`` was accepted.
     - serious
     - One copy of every setting, in ``clk``, reached by a four-phase
       handshake. ``PSLVERR`` without a request while ``clk`` is in reset. Each
       reset clears both sides of the handshake. Minimum reset lengths derived
       in the specification.
     - ``reset_clk``, ``reset_apb``, ``reset_both``
   * - S3
     - Scan shift through the reset synchronizers reset the domain and emptied
       the chains. SRAM controls driven from scanned flops accessed the
       memories during shift and overwrote coefficients.
     - serious
     - ``reset_sync`` passes its pin through while ``test_mode`` is 1. The SRAM
       wrappers hold ``A_MEN`` low while ``scan_en`` is 1.
     - Scan shift simulation through every chain of the placed lane and top
       (every ``A_MEN`` low throughout), and ``coefficients`` (a coefficient
       write during shift leaves every lane SRAM word unchanged, on RTL)
   * - S4
     - Accepts on consecutive crossings outrun a four-word frame, and the plan
       had no defined overflow.
     - serious
     - Derandomizer of 16 entries with event and bunch numbers, words read
       when the frame is sent, drops counted and flagged.
     - ``readout``, ``drops``
   * - S5
     - Reading all three buffer SRAMs at once met a write. A latency below the
       pipeline depth read a word 512 crossings old. Accepts just after a reset
       or run start read crossings never written, and a frame held too long
       read an overwritten crossing.
     - serious
     - SRAM ``j`` read only in a phase in which it is not written.
       ``L0_LATENCY`` from 6 to 517, other values refused. Flags for
       overwritten and invalid targets.
     - ``readout`` (6 and 517 read, 5 and 518 refused), ``drops``
   * - S6
     - The run flag reaches lane 3 several cycles after a command from the
       east, so a write could reach a lane that still reads its SRAMs, and a
       read-back while running had no SRAM cycle and no end.
     - serious
     - Commands accepted only after ``RUN`` has been 0 for 16 cycles, refused
       with ``PSLVERR`` otherwise. An access ends with the lane's answer, so
       ``RUN`` never meets a command in flight. Lanes answer in a fixed time.
     - ``coefficients``, ``run_control``, and an RTL assertion in the lane that
       no SRAM is written with its run flag set
   * - S7
     - The 784 um wide latency SRAMs stacked unturned forced an 830 um east
       region, and the top reached only about 38% utilization within a 3:1
       outline.
     - serious
     - The three 512x64 SRAMs are turned a quarter turn and placed side by
       side in an east region of about 700 um, with a macro grid of Metal5
       straps along their turned supply pins.
     - Run ``top-place-1`` (3.00:1, 54.6%), the top floorplan check, and the
       top's sign-off in ``top-route-1`` and ``top-route-4``, where ``grid``,
       ``macros`` and ``ir`` pass with the SRAMs reached by their macro grid
   * - S8
     - Hold was checked at the fast corner only. An SRAM address hold repaired
       there failed at the slow corner by 50 ps, because SRAM hold grows faster
       than delay-cell delay.
     - serious
     - Setup and hold repaired and met at both corners.
     - Run ``lane-route-4``: hold met at the slow, typical and fast corners in
       the lane's sign-off (+0.181 ns). At the top, run ``top-route-4``: every
       hold item of the sign-off passes at the slow, typical and fast corners;
       its setup at the slow corner is still open (-2.371 ns).
   * - M1
     - The tie-off sentence would have grounded the energy inputs of lanes 1
       to 3.
     - minor
     - Tie-offs listed one by one in the interface document.
     - ``workload`` (energies of all four lanes)
   * - M2
     - The FIR history and recurrence kept the last run's values, so the first
       crossings of a run differed from a model that starts at zero.
     - minor
     - Both are held at zero while the run bit is 0, and ``eng_valid`` waits
       for a full history.
     - ``run_control``
   * - M3
     - The first strobe after reset counted as an error.
     - minor
     - It locks the counter without counting.
     - ``strobes``
   * - M4
     - The platform's 40 um halo does not fit the 50 um band or the 23 um side
       gaps in the lane.
     - minor
     - Halos are set by the floorplan script.
     - Run ``lane-place-1`` and the lane floorplan check
   * - R1
     - Strobes at cycles 0, 3, 6 and 8 re-lock the counter. With the run flag
       still high, the slot 0 sample of cycle 8 meets the recurrence result of
       slot 2, and wrong energies stay marked valid.
     - serious
     - The crossing that begins with a strobe error carries run bit 0, so the
       lanes clear their histories, ``eng_valid`` waits for the refill, and
       older buffer targets are flagged invalid.
     - ``strobes``, ``short_crossing`` (which first failed: the words of the
       crossing cut short left valid, fixed in the lane)
   * - R2
     - ``presetn`` during an APB write cleared the held address and data while
       the ``clk`` side was taking them, which could leave a setting with
       neither its old nor its new value.
     - serious
     - Address, direction and write data are held in ``pclk`` flops without
       reset, loaded only when a request starts. Both edges of each reset are
       synchronized into the other domain.
     - ``reset_apb`` (reset in each cycle of a write handshake)
   * - R3
     - ``rst_n`` in mid-run asserted the SRAM address and enable registers
       between clock edges while ``A_MEN`` was high, which can damage stored
       words.
     - serious
     - Registers on SRAM pins have no asynchronous reset, and the enables are
       cleared through D from a reset synchronized on both edges.
     - ``reset_clk`` (coefficients read back after a reset in mid-run) and the
       SRAM pin check on both placed levels; RTL simulation cannot show the
       damage itself

Closure findings
----------------

A reading of the routed top of ``top-route-4`` and of the flow that built it
added the cases C1 to C10, and the stricter antenna deck on the signed-off
layouts added C11. C12 and C13 explain two figures of ``release-1`` that its
record left open, and C14 came from the first routed top with the clock
trunk. C15 came from a trial of useful skew at the readout's clock gates
(record ``top-eco-skew-1``). Each row names the run or check that decided it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Every readout entry compared its target with ``write_index``, decoded
       ``eng_slot`` and the read pointer and updated four flags in one cycle,
       and the read side muxed the 16 entries back into the read pointer.
       Placed apart on the routed top, that missed setup by 2.371 ns.
     - serious
     - One-hot registered slot and pointers, each entry's match registered a
       cycle ahead against the next write index, registered read select, the
       accept check selected last by the late crossing end. Every port of
       ``vattern_top`` is unchanged in every cycle.
     - ``make readout-equivalence`` (k-induction, frozen against new),
       ``readout-equivalence-bad``; ``strobes`` (mutant 107); runs
       ``top-route-5`` and ``top-route-7`` (sign-off setup +0.121 ns)
   * - C2
     - The flow extracted with a tenth of the technology LEF's cut resistance
       and read one nominal SPEF into both corners, while sign-off scales
       capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
       project's reports read 0.72 ns better than sign-off's.
     - serious
     - Extraction restores the LEF's cut resistances, and each corner reads
       its scaled copy; placement and global-route estimates are scaled per
       corner. The ECO removes clock reconvergence pessimism as sign-off does.
     - Run ``rc-corners-1`` (setup -2.371 and hold +0.006 ns, equal to
       sign-off's on the same layout)
   * - C3
     - The top was placed without timing, because rebuffering ``scan_en``
       (2,194 loads) stopped timing-driven placement.
     - moderate
     - ``scan_en`` is kept from the resizer through global placement and
       gets a placed two-level tree after it; the top is placed
       timing-driven.
     - Runs ``top-route-5`` (placed slack -0.330 to +0.228 ns on the frozen
       RTL, sign-off RC) and ``top-route-7``
   * - C4
     - Repair strung ``sg13g2_buf_1`` trees into 0.1 to 0.2 pF routed loads
       (20 slew and 3 load misses at sign-off).
     - moderate
     - Repair keeps 20% slew and load margins at every stage of the top; the
       ECO's design repair times on sign-off RC.
     - Run ``top-route-7``, sign-off ``electrical`` (19 of 19 items)
   * - C5
     - Nets that the ECO rerouted broke the antenna rule (11 nets); the lane
       abstract carries no antenna figures.
     - moderate
     - Diodes beside the lanes' inputs and the gates that they drive before
       global route (kept); the ECO's detailed route has an antenna round in
       which the repaired nets get new global routes first.
     - Run ``top-route-7`` (9 nets repaired in the ECO's antenna round),
       sign-off ``antenna``; the stricter deck's findings stay open (README)
   * - C6
     - Hold repair padded setup-critical readout paths, because gated entry
       clocks came after the free flag registers (1,551 delay cells in one
       ECO round).
     - serious
     - The tree is balanced again on the global routes, so gated and free
       registers arrive together, and hold is repaired with clock
       reconvergence pessimism removed.
     - Runs ``top-route-5`` and ``top-route-7``: hold +0.048 ns at sign-off;
       843 delay cells against 619 (282 on scan inputs, 192 on functional
       ``D`` pins), none on a path that misses setup
   * - C7
     - Scan chains were dealt to bands by height before cells left over a
       lane were lifted into the north band, so chains with low lane pins
       climbed to the band and back.
     - minor
     - Flops are ordered where they will be placed, the flops between two
       lanes join the chain with the highest lane pins, and each band is
       linked column by column west to east.
     - Top floorplan check (fails on a step back west of more than half a
       lane pitch; ``top-check-floorplan-bad``), ``top-scan-sim``
   * - C8
     - Flat timing listed the SRAM enable's synchronizer input from
       ``rst_n`` as unconstrained.
     - minor
     - The reset pins' path delay bounds it in the top and flat alike; flat
       timing counts an endpoint with a bounded path as constrained and fails
       on any other.
     - ``make flat-timing-unconstrained-bad``
   * - C9
     - Top register clock pins arrived 3.2 to 4.0 ns after the pin at the
       slow corner, and every nanosecond costs about 0.05 ns of derate on
       each side of a port path.
     - moderate
     - The register tree's root delay chain is removed and branch buffers
       stand every 500 um. Insertion and skew are measured at each level by
       ``scripts/clock_insertion.tcl``. A trunk on the upper metals was not
       tried.
     - ``make lane-clock-insertion top-clock-insertion``, runs
       ``top-route-7`` (3.29 to 3.84 ns) and ``flat-6``
   * - C10
     - The two pending rows on the locked cell counts misread the limit, which
       is the ceiling of the size check (synthesized cells at most 1.5 times
       it).
     - minor
     - Rows removed; cells are reported against the requirements' estimates
       in the README.
     - ``signoff run --only lock,design``
   * - C11
     - The stricter antenna deck of the sign-off tool's closing notes, which
       counts a diffusion only where it joins below the metal judged, listed
       SRAM input gates over its limit of 220 on the routed layouts: 242.9
       behind ``u_taps_b``'s ``A_ADDR[6]`` in the lane (all four instances)
       and 241.0 behind latency bank 0's ``A_ADDR[6]`` in the top; the kit's
       deck, the router's check and sign-off passed them, since each net's
       driver joins on a higher metal.
     - moderate
     - A diode beside each flagged SRAM pin after routing: a lane stage
       (``make lane-antenna``, ``flow/lane/antenna_eco.tcl``) and the top's
       ECO, pins listed in ``flow/lane/antenna_pins.txt`` and
       ``flow/top/antenna_pins.txt``. The deck is an own check
       (``scripts/antenna_strict.sh``), failing on a gate shape over 220.
     - Runs ``antenna-eco-1`` (copies of the routed runs: none over 220)
       and ``release-1`` (none over 220, the highest 218.4), through
       ``make antenna-strict-lane antenna-strict-top`` in ``make signoff``;
       ``antenna-strict-bad``
   * - C12
     - The ECO's report after its useful-skew step read -7.747 ns of setup
       at the slow corner (-5.792 at the fast) in ``release-1``, where the
       closing extraction read +0.087 ns. After ``insert_buffer`` the timer's
       worst slack and total kept required times of 0 on six re-timed pins:
       the unconnected output of a dummy load on the split clock net
       (``clkload17/X``, 7.747 ns of arrival) and five scan inputs behind it.
       No endpoint violated, and one ``sta::find_requireds`` brought the figure
       to +0.272 ns. The hold repair, which computes its own required times,
       gave the same result on the stale and the refreshed state.
     - minor
     - The ECO's slack report finds the required times again before it reads
       them. No repair read the wrong figure.
     - The ECO's log of ``top-route-8``; reproduced on a copy of the
       ``release-1`` databases
   * - C13
     - Flat hold of ``release-1`` was +0.020 ns, from
       ``u_capture.field[1].value[51]`` into the ``SCD`` pin of
       ``u_capture.l0a_pin``, captured 0.30 ns after launch at the fast
       corner. The ttc pin registers at the band's west end hung on a leaf
       fed by a 3.2 mm run from x = 3246 um, and the ECO's clock balance put
       five ``sg13g2_buf_4`` in front of that run (0.301 ns at the fast
       corner). The balance does not look at hold, and the ECO's hold repair
       saw the path at +0.056 ns, above its 0.05 ns margin, because the new
       buffers' nets had no parasitics yet (the capture clock read 0.032 ns
       early).
     - moderate
     - The ttc pin registers hang on the west strip's own tap of the clock
       trunk. The ECO's balance adds no more buffers in front of a branch
       than the worst hold slack at the data inputs of the registers below
       it allows, less the hold margin, at 0.06 ns a buffer at the fast
       corner.
     - Flat timing of ``top-route-8``
   * - C14
     - The routed ECO's detailed route rerouted ``clk_trunk_east``, which the
       ECO had not touched, moved 660 um of it from Metal5 to Metal3 and left
       two stations unjoined, with 0 violations reported; the database before
       the ECO was whole. Sign-off's ``parasitics`` check failed on the net.
     - serious
     - After each of the ECO's detailed routes the routed trunk is read by
       ``scripts/clock_trunk_wires.py`` (joined pins, rule width, band nets
       on Metal5), and a trunk net that fails loses its wires and is routed
       again; the ECO stops if one still fails after three routes.
     - ``top-route-8`` (ECO: ``clk_trunk_east`` found open once and routed
       again), sign-off ``parasitics``; ``make top-clock-trunk-wires``,
       ``clock-trunk-wires-bad``
   * - C15
     - A trial ECO (record ``top-eco-skew-1``, not in the flow) moved the
       clocks of 5 readout clock gates and 11 registers later by 18
       ``buf_4`` to meet flat setup on ``ro_ready``. The ECO routes every
       clock net that it edits anew. One net of the east region's gated
       tree, which feeds both frame-buffer gates, two latency-buffer gates
       and the balance buffers of readout entries 2, 14 and 15, came back
       with 1,692 um of wire and 0.274 pF where it had had 864 um and
       0.174 pF (detours on Metal5). Those entries' registers were clocked
       0.15 ns later at the fast corner, and 62 scan inputs missed hold by
       up to 0.065 ns.
     - serious
     - Not taken into the flow. A second ECO pass that repaired hold on the
       extracted result placed 135 delay cells (497 in all), and its own
       reroute left two nets over their 0.30 pF limit (sign-off
       ``electrical``: 366.6 and 310.1 fF); a load repair ahead of its hold
       repair changed neither. The ECO of the flow edits no clock net that
       other sinks share unless the balance asks for it, which it did not in
       ``top-route-8``.
     - Record ``top-eco-skew-1``; sign-off ``slack`` and ``electrical`` of
       the release

Clock trunk
-----------

The clock plan of release 1.1 (the specification's Clocking and Floorplan
sections with the clock trunk) was read against the requirements once the
trunk had been judged at global route (run ``top-trunk-1``) and before the
first routed run that was kept. The cases were worked on that run's
databases, with placement and global-route estimates and flat timing of the
top with the routed lane. T1 to T7 are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Three stations had the names of the nets that they drive
       (``clk_trunk_root``, ``clk_trunk_west``, ``clk_trunk_east``). A SPEF
       names a net's inner nodes after the net, and the timer looks such a
       name up as an instance first, so every inner node of the three nets
       was dropped (STA-1652, three partly annotated drivers). The branch
       stations' input then read 0.242 ns with 0.038 ns of slew at the slow
       corner instead of 0.412 ns with 0.228 ns, and sign-off's
       ``parasitics`` check and flat timing would fail on the list.
     - serious
     - Stations are named ``clk_station_*``, nets ``clk_trunk_*``.
     - Sign-off ``parasitics`` and flat timing (no partly annotated driver)
       of ``top-route-8``
   * - T2
     - The global router dropped the rule's extra width and spacing from its
       own model for ``clk_trunk_west`` and ``clk_trunk_east`` to relieve
       congestion (GRT-0273), so their guides were laid out at default
       width; nothing showed whether the routed wires kept the rule.
     - moderate
     - The nets keep the rule in the database, which the detailed router
       follows. An own check reads every routed trunk segment and fails on a
       Metal4 or Metal5 segment narrower than the rule, and on a band net
       with less than 80% of its wire on Metal5.
     - ``make top-clock-trunk-wires`` on ``top-route-8``;
       ``clock-trunk-wires-bad``
   * - T3
     - The rule asked for 3.28 um wires at 3.28 um spacing on TopMetal1. A
       lane's ``clk`` pin lies 2.92 um from its ``rst_n`` pin, so a rule
       wire on the pin would leave 2.10 um.
     - minor
     - The rule covers Metal4 and Metal5 only; TopMetal1 keeps its own
       1.64 um width.
     - Detailed route of ``top-route-8`` with no violation at the lane pins
   * - T4
     - The lane view's register insertion (1.58 ns at the slow corner) was
       measured with a ``buf_8`` driving the lane's pin. The trunk drives
       each pin from a ``buf_16``, and flat timing on the global routes put
       the lanes' registers 1.491 ns after the tap, so the top's registers
       were balanced 0.09 ns late (mean 2.275 against 2.163 to 2.193 ns).
     - minor
     - The insertion is measured with a ``buf_16`` at the pin.
     - Flat timing of ``top-route-8`` (lane and top register means)
   * - T5
     - Far-sink buffers were added after the balance round at global route
       and in the ECO, so their delay was never balanced. The ``ttc_strobe``
       pin register came 0.34 ns after the top's mean at the slow corner,
       and hold repair put 1.1 ns of delay cells on ``ttc_strobe``.
     - minor
     - Far sinks are buffered before the balance round. In ``top-route-8``
       the pin register still came 0.32 ns after the mean (port skew 0.323
       ns, limit 0.5), because the balance after the tree raised its group on
       Metal4 estimates of the trunk that came out 0.26 ns late, and the later
       rounds only raise; this part stays open.
     - Sign-off port skew (0.323 ns) and the delay-cell count (357) of
       ``top-route-8``
   * - T6
     - The clock wire estimate after placement (Metal4's figures) had no
       corner, so clock nets had the same capacitance at both corners while
       signal nets were scaled by 1.12 and 0.88 (``clk_trunk_root`` read
       0.385 pF at both).
     - minor
     - The clock wire estimate is set for each corner from its scaled
       Metal4 figures (0.431 and 0.339 pF for that net).
     - Clock tree stage of ``top-route-8``
   * - T7
     - Some figures of the plan were not those of the database: the latency
       SRAMs led the registers by 1.0 to 1.15 ns at the slow corner, not
       about 1.6 ns, and the root stage loaded 0.257 pF on the global routes,
       not 0.51 pF; ``top-trunk-1`` had no record.
     - minor
     - Figures taken again from the routed run; record ``top-trunk-1``
       written.
     - Specification (Clock trunk), ``runs/top-trunk-1.rst``


The other cases worked showed no fault on those databases. The worst slew
at a register clock pin was 0.083 ns at the slow corner, under sign-off's
150 ps at the typical corner. Both branch wires were 1145.76 um long. The lane
pins spread by 30 ps at the slow corner and 14 ps at the fast one. In
``shift`` every clock gate's test enable is 1 and every register is clocked,
with a hold slack of 0.086 ns at the fast corner. The scan hops at the fast
corner kept 0.740 ns of hold from the west strip into lane 0, 0.858 ns
between lanes and 0.417 ns from lane 3 into the east region. The SRAM inputs
kept 4.74 ns of setup and 0.218 ns of hold, and ``ro_ready`` into the
readout's clock gates 0.543 ns of setup in flat timing.

Spare and decap cells
---------------------

The plan for spare groups and decap cells (the specification's Spare and decap
cells) was read against the requirements and the flow before its first run.
The cases were worked on the global placements and final layouts of run
``release-2``, with the planner run on the placements. P1 to P6 are the faults
shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - No configuration set the spare share and reach that the top's global
       placement hook reads, so that stage stopped with a Tcl error. The new
       scripts were missing from the stage inputs, so an edit to them left
       the old database in place.
     - serious
     - Both settings in each level's configuration. The spare and decap
       scripts are inputs of the global placement, route, antenna and ECO
       stages.
     - Run ``spares-1`` (FLW-0960 at both levels)
   * - P2
     - With the logic area taken as the row points within 30 um of a placed
       cell, eight cells of the top's final layout in ``release-2`` lay
       beyond 150 um of a planned group (``wire6622`` at 193.8 um), because
       the band, the tree and the clock balance place cells where global
       placement left none.
     - serious
     - Row points within 60 um of a placed logic cell count as logic, tie
       cells aside, and the lane channels hold no group. The 67 groups
       planned so reach every cell of that final layout within 140.5 um.
     - Own check ``top-check-spares`` of ``spares-1`` (140.5 um) and of
       ``release-3``
   * - P3
     - The trunk puts its sink-group taps on the band's rows 0 to 2, but the
       groups kept off rows 0 and 1 only. A group under
       ``clk_station_east_free`` would overlap a FIRM station at the tree
       stage.
     - serious
     - The groups keep off the band's rows 0 to 3, the middle row and the top
       row, with the rows beside them.
     - Tree stage of ``spares-1`` (``check_placement`` clean)
   * - P4
     - A 30-gate fix in the east region (an 8-bit register with read-back
       needs 8 flops and 8 multiplexers) finds four groups within 200 um of
       the APB register file and needs groups out to 324 um. A lane fix with
       four XOR gates reaches 177 um.
     - minor
     - None. The top's group count is already set by the reach, at 4.8% of
       its final cells. The APB logic runs on ``pclk`` (40 ns), which allows
       330 um wires. The specification states what each region offers.
     - Specification (Spare and decap cells)
   * - P5
     - The plan tied a used spare flop to "the level's synchronized reset",
       but the top has a ``clk`` and a ``pclk`` reset. Of the top's groups,
       28 lie more than 100 um from a leaf net with room for a ninth sink.
     - minor
     - The specification names each domain's reset and lets a flop far from
       a leaf take its clock through the group's buffer.
     - Specification (Spare and decap cells)
   * - P6
     - The decap step was written but called from no stage, so the ECO and
       the lane's antenna stage saved and restored an empty list.
     - serious
     - Both levels place the decaps in the hook before detailed routing.
     - Run ``spares-1`` (FLW-0961 and FLW-0962 in the stage logs), sign-off
       ``drc`` of both levels in ``spares-1`` and ``release-3`` (pass)

A seventh fault came from sign-off of the first run, not from the reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P7
     - In the lane of ``spares-1``, sign-off's ``electrical`` found two SRAM
       data inputs at 0.629 and 0.613 ns of slew (limit 0.595 ns) and one
       data output at 75.5 fF (limit 64 fF). The scan stitch had linked the
       registers at those pins to registers across an SRAM, and the spare
       group 30 um above taps B took the place of the output's buffer.
     - serious
     - After the stitch, every SRAM pin whose net reaches more than 100 um
       gets a buffer beside it (104 pins). The groups keep 40 um from the
       taps SRAMs' pin edges and 20 um from the coefficient SRAM's.
     - Sign-off ``electrical`` of the lane in ``release-3`` (pass)
   * - P8
     - In the top of ``release-3``, sign-off's ``electrical`` found one net
       at 2.85 ns of slew (limit 2.51 ns): a ``nor4_2`` in the latency
       buffer drove loads in the pin channels on both sides of SRAM 1. The
       net was over on the routed database, and the ECO's repair, held to
       the cell's footprint, had no larger cell.
     - serious
     - The ECO puts a ``buf_8`` beside the driver of each net that its
       repair leaves over a slew or capacitance limit.
     - ``eco-limits-1``: ECO on a copy of ``release-3``'s routed top;
       sign-off ``electrical`` pass; ``release-4`` (pass, no net buffered)
   * - P9
     - In the top of ``release-3``, sign-off's ``antenna`` found one net at
       a ratio of 237 on Metal2 at ``scan_out_buffer5/A`` (limit 200). The
       ECO's check after routing had found it too, but its antenna round ran
       the global router's repair, which put the diode far from the pin.
     - serious
     - Up to three antenna rounds in the ECO, each with a diode beside every
       pin that the router's check on the detailed routes names.
     - ``eco-limits-1``: sign-off ``antenna`` pass after one round;
       ``release-4`` (pass, no round needed)
   * - P10
     - The top of ``release-3`` carried 474 hold delay cells (target 400).
       The clock balance on the global routes raised the clock gates of
       readout frame buffers 0 and 1, whose registers take their data
       straight from the latency buffer's data registers, and those stay
       early with the SRAMs on their branch. The hold repair then put 101
       delay cells on those data inputs.
     - minor
     - The balance on the global routes, as the ECO's already did, raises
       no branch beyond the hold margin of the registers below it.
     - ``hold-balance-1``: 8 delay cells from the hold repair on the global
       routes (201 before), 281 in all at that stage; ``release-4``: 281
       in the final layout
   * - P11
     - In the assembled top of ``release-4``, the stricter antenna deck
       listed a gate inside latency SRAM 2 at 266.0 on Metal5 (at most
       220), beside the pin ``A_ADDR[5]``: the pin's net runs 201 um on
       Metal5 and meets its driver only on TopMetal1. Sign-off's
       ``antenna`` passed it.
     - serious
     - That pin and bank 0's ``A_DIN[50]`` (201.8) join the list of SRAM
       pins that get a diode in the ECO (``flow/top/antenna_pins.txt``).
     - ``antenna-eco-2``: ECO on a copy of ``release-4``'s routed top

The other cases showed no fault. No tie cell drives more than eight pins.
Every ``remove_buffers`` call after the spares are inserted has a list of
names. FIRM cells count as fixed for the lift, the band moves and the
legalizer. Read from the sign-off command's sources but not run there, a
spare's constant inputs and unconnected outputs raise nothing in
``structure``, ``constrained``, ``equiv`` or ``rtl``. How the router's antenna
diodes fit between FIRM decaps was left to the first routed run.

Resets, flags and utilization
-----------------------------

Four faults were found in release 1.1's RTL and flow by reading them against
the specification and the interface, and by bench trials on the RTL. R1 to
R3 change the function; R4 changes how a target is counted. R5 was found
in the first layout with those mends, by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An accept whose target lies before a strobe fault got header bit 61
       at 0 until the next run start, and for as long as ``RUN`` stayed 0.
       The crossing count that judges a target restarted only when the run
       bit rose, and the valid-stretch check learns of a crossing cut short
       only 18 cycles later.
     - serious
     - The west strip restarts the count at every strobe error after the
       lock.
     - Bench ``strobe_restart``, and the bench's rule for bit 61, which
       counts the strobe errors; both fail on the RTL of ``9e4c9fd`` and
       pass in ``release-5`` and ``release-6``
   * - R2
     - A ``clk`` reset while the acknowledge crossed into ``pclk`` ended a
       read of ``STATUS`` with ``PSLVERR`` 0 and ``PRDATA`` 0, and a refused
       ``COEF_COMMAND`` write with ``PSLVERR`` 0. The reset cleared the
       response flops at once, and the ``pclk`` side finished on its
       synchronized view for up to two more edges.
     - serious
     - The response flops have no reset.
     - Bench ``reset_apb_late``: 12 of 30 trials of each access fail on the
       RTL of ``9e4c9fd``, none in ``release-5`` and ``release-6``
   * - R3
     - A ``clk`` reset just before the edge that takes a coefficient command
       could write a wrong word of a lane SRAM. The pin registers have no
       reset, but the request's valid bit, the lane number and the run and
       slot registers in their fan-in were cleared at once, so their D inputs
       moved inside the setup window.
     - serious
     - Every register in that fan-in is cleared through D from the SRAM
       reset copy. The latency buffer keeps its structure, because a word
       that a reset writes there is never read as a valid target
       (specification, Memories).
     - ``check_sram_pins.tcl`` traces each pin register's D input and clock
       gate enable to its flops (``make lane-check-sram-pins``, bad case in
       ``make check-sram-pins-bad``): 1342 misses on the lane netlist of
       ``9e4c9fd``, none in ``release-5`` and ``release-6``
   * - R4
     - The lane's starting utilization was counted before scan replacement,
       the top's after it.
     - minor
     - Both are counted after scan replacement. The lane misses 52% on that
       basis, because 52% needs a die over its die-area goal, and the README
       lists the miss. The lane keeps its released outline, which sets the
       top's outline and pins.
     - Both floorplan checks fail on a database with flops without scan
       (``make lane-check-floorplan-bad``); ``release-6``: lane 55.28%, top
       54.46%
   * - R5
     - In the top of ``release-5``, the first layout with R1 to R4, the
       global router's antenna repair put five diodes on the net of write
       data bit 36 to latency banks 1 and 2, which took its fanout to 9
       (at most 8). The ECO's ``repair_design`` split the net with a
       ``sg13g2_buf_1``, sized before the new net had wire; after routing
       the two SRAM pins had 1.10 ns of slew (at most 0.60), and sign-off
       ``electrical`` failed.
     - serious
     - Every buffer that the ECO's repair adds is ``sg13g2_buf_8``
       (``flow/top/eco.tcl``).
     - Sign-off ``electrical`` on the top: fails in ``release-5``, passes
       in ``eco-fanout-1`` (a copy of that build with the fix) and in
       ``release-6``
