Vattern-DSP specification
=========================

Vattern-DSP turns the 12 ADC channels of one tile-calorimeter readout ASIC into
one energy per channel and bunch crossing. It runs on the 120.24 MHz main clock
``clk``, three cycles per 40.08 MHz crossing, in IHP SG13G2. Four instances of
one hardened lane partition (``vattern_lane``) each serve three channels, one
channel-sample per cycle. The top level (``vattern_top``) holds input capture and
crossing alignment, the latency buffer, the output framer, the readout and the
APB register file.

Ports and registers are specified in the interface document. This document
gives the data flow, the arithmetic, the timing of the pipeline, the floorplan,
clocking, modes and resets.

Channels, slots and phases
--------------------------

Channel ``c`` (0 to 11) belongs to lane ``p = c / 3`` at slot ``j = c mod 3``.
A crossing lasts three cycles, called phases 0, 1 and 2. Phase 0 is the cycle
in which the registered crossing strobe is high. Slot ``j`` is captured,
processed and sent in phase ``j``. Every channel therefore passes through the
same number of registers, and its latency is identical by construction.

The ADC interface holds the 12 samples of one crossing for three cycles, from
the cycle after ``ttc_strobe`` is high at the pin. The same cycle carries
``ttc_l0a``, ``ttc_bcr`` and ``ttc_ecr`` for that crossing. All ``ttc_*`` inputs
are registered at the pins, so the block sees them one cycle later, together
with phase 0.

Data flow
---------

The pipeline is described in cycles after the west input register, which is
the latency reference. Each step below is one register, or the clock edge of
an SRAM.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Where
     - Step
   * - 0
     - top, west strip
     - West input register. Channel ``c`` is loaded at phase ``c mod 3``.
   * - ``p``
     - lanes 0 to ``p-1``
     - Sample hops, one register in each lane passed
   * - 1
     - lane ``p``
     - Lane input register (all four sample slots, strobe and run flag)
   * - 2
     - lane
     - SRAM address register ``{slot, gain, phase_bin}``
   * - 3
     - lane
     - SRAM read (clock edge of the three SRAMs)
   * - 4
     - lane
     - Read data registers at the SRAM pins
   * - 5
     - lane
     - Pedestal subtraction
   * - 6
     - lane
     - Gain scaling
   * - 7 to 10
     - lane
     - FIR: products, two adder stages, rounding and saturation
   * - 11 to 13
     - lane
     - Unfolding: products, difference, saturation (the recurrence register)
   * - 14
     - lane
     - Lane output register (energy slot 0)
   * - ``3-p``
     - lanes ``p+1`` to 3
     - Energy hops, one register in each lane passed
   * - 1
     - top, east region
     - East output register (``eng_data``)

The total is ``p + 14 + (3 - p) + 1 = 18`` cycles for every channel. It is a
multiple of three, so word ``j`` leaves in the phase in which its channels were
captured. The limit is 27 cycles. Stages added later for long paths must come
in threes.

Measured latency. The bench's ``workload`` run measures each channel from the
cycle in which its sample enters the west input register to the cycle in
which its energy leaves the east output register, over every crossing of the
run (``scripts/latency_report.sh``, which fails on a channel that differs
from the others or takes more than 27 cycles). It was run on the RTL and on
the routed netlists: the top's netlist with the lane's routed netlist under
each of the four lane instances, simulated without cell delays.

.. list-table::
   :header-rows: 1

   * - Channels
     - Lane
     - RTL
     - Routed netlists
   * - 0, 1, 2
     - 0
     - 18
     - 18
   * - 3, 4, 5
     - 1
     - 18
     - 18
   * - 6, 7, 8
     - 2
     - 18
     - 18
   * - 9, 10, 11
     - 3
     - 18
     - 18

Every channel took the same number of cycles at every energy measured: an
energy is measured where it equals the expected energy of exactly one of the
last twelve crossings, 984 energies on channel 11 and 3,632 to 3,635 on each
of the others. The RTL figures come
from ``make latency-report``; the routed figures from ``make latency-gate``
on the netlists of release 1.0 (run ``release-1``), and before it on those of
runs ``top-route-7`` and ``lane-route-4`` (run ``latency-gate-1``), with the
same table.

Input capture and crossing alignment
------------------------------------

The west strip holds the strobe register, the phase counter, the strobe
checker, the bunch counter and the west input register.

* The phase counter runs freely from reset. In the cycle in which the
  registered strobe is high the phase is 0. Otherwise it is the count of cycles
  since phase 0, wrapping from 2 to 0.
* The first strobe after reset locks the counter and is not counted as an
  error. Its crossing carries run bit 0, because the crossings before it were
  not aligned to the strobe. Every later strobe that does not come exactly three cycles after the
  previous strobe is counted in ``STROBE_ERRORS`` (saturating at 65535) and
  re-locks the counter. Crossings already in flight keep the phase marker that
  they were captured with.
* The west input register holds four 39-bit sample groups, one per lane. Group
  ``p`` contains three 13-bit fields ``{gain, sample[11:0]}``. Field ``j`` of
  group ``p`` is channel ``3p + j`` and is loaded in phase ``j``. The other
  fields hold.
* A strobe bit and a run bit travel with the groups. The strobe bit is 1 in the
  cycle after field 0 was loaded. The run bit is sampled from ``CONTROL.RUN``
  in phase 0 and held for the crossing. In the crossing that begins with a
  strobe error the run bit is 0, so the lanes clear their history and
  ``eng_valid`` waits for a full history again (see the strobe faults below).
* The bunch counter counts crossings from 0 to 3563 and wraps. It is loaded
  with 0 in the crossing in which ``ttc_bcr`` was high.
* A crossing that the free-running counter starts without a strobe is a
  crossing like any other: it steps the bunch counter and the buffer's write
  pointer. ``ttc_l0a``, ``ttc_bcr`` and ``ttc_ecr`` are read only in a crossing
  that began with a strobe.
* The first crossing after reset has buffer address 0 and bunch number 1.

Lane partition
--------------

Each lane selects field ``slot`` of sample slot 0 in every cycle. The slot is 0
in the cycle in which the sample strobe is high and counts up from there, so a
short crossing gives slots 0, 1, 0, 1, 2.

Addressing
  All three SRAMs of a lane are read with address ``{slot[1:0], gain,
  phase_bin[4:0]}``. ``phase_bin`` is the lane register of the slot. The SRAMs
  are read in every cycle while the run flag of the sample is 1, and are
  written only by coefficient commands, which are accepted only while the run
  flag is 0.

Word formats
  * Taps A and taps B form one 128-bit word ``{taps_b, taps_a}``. Tap ``k`` is
    bits ``[14k+13:14k]``, a signed 14-bit value with 12 fractional bits.
    Bits above tap ``TAPS-1`` are not used.
  * The coefficient word holds the pedestal in bits ``[11:0]`` (unsigned),
    ``a1`` in bits ``[31:16]`` and ``a2`` in bits ``[47:32]`` (signed, 14
    fractional bits). Other bits are not used.
  * The gain scale ``G`` of each slot and gain is a lane register, unsigned
    12-bit with 6 fractional bits. Its reset value is 64 (1.0).

Arithmetic
  Below ``sat_w(v)`` limits ``v`` to the signed ``w``-bit range and ``v >>> s``
  is an arithmetic shift. Rounding adds half an output step before the shift.
  For channel ``c`` in crossing ``n`` with sample ``s``, gain bit ``g``, pedestal
  ``P``, gain scale ``G``, taps ``h_k`` and coefficients ``a1``, ``a2``, all read
  at that sample's address:

  .. code-block:: text

     d[n] = s - P                                       13-bit signed
     x[n] = sat18((d[n] * G + 32) >>> 6)
     y[n] = sat20((sum over k = 0 .. TAPS-1 of h_k * x[n-k] + 2048) >>> 12)
     E[n] = sat16(y[n] - ((a1 * E[n-1] + a2 * E[n-2] + 8192) >>> 14))

  ``E`` is the 16-bit signed energy. The products and sums are exact; only the
  three shifts and the saturations lose bits. The taps and coefficients that
  are used are those of the current sample, also for the older samples.

Run flag and history
  ``x[m]`` and ``E[m]`` count as 0 for every crossing ``m`` whose run bit was 0.
  While a sample with run bit 0 passes the lane, the FIR history and the
  recurrence registers of all three slots are held at zero, so a run always
  starts from a clean history. The energy of such a sample is 0.

Valid
  The energy of crossing ``n`` is valid when the run bit was 1 for crossings
  ``n - TAPS + 1`` to ``n``, so the FIR history is filled within one run.
  ``eng_valid`` therefore rises ``TAPS - 1`` crossings after the run bit rose.
  A crossing cut short by an early strobe is never valid.

Unfolding loop
  The recurrence is a loop of exactly three registers: the products, the
  difference and the saturated result. The register that holds ``E`` of slot
  ``j`` is read three cycles later by the next sample of the same slot. The
  loop is never deepened. ``E[n-2]`` comes from a further delay of three
  registers.

Feedthroughs
  One layout of the lane serves all four positions. Each lane registers every
  bus once (a hop), except the coefficient response, which passes two
  registers: its input register and the register that merges the lane's
  answer. Samples and their strobe and run bit move west to east,
  input slots 1 to 3 leaving as output slots 0 to 2. Energies move west to
  east, the lane's own group leaving in output slot 0 and input slots 0 to 2 in
  output slots 1 to 3. The coefficient request moves east to west and the
  response west to east, each lane merging its own read data into the
  response. Output slot ``k`` lies at the height of input slot ``k``, so every
  inter-lane wire is a straight hop.

``TAPS``
  The tap count is the parameter ``TAPS`` of ``vattern_lane``, 5 to 9. It is set
  in the lane's source and never overridden at the top. Its value follows the
  first synthesis and is recorded in the run records.

Output framer
-------------

The framer uses the energy strobe and valid bits of lane 3, which come from the
samples' own markers. Word ``j`` of a crossing carries channels ``j``, ``3+j``,
``6+j`` and ``9+j`` in bits ``[16p+15:16p]``. It is loaded into the east output
register with ``eng_sof`` high on word 0 and ``eng_valid`` high while the
energies are valid. A short crossing gives a frame of fewer than three words,
which is never marked valid, because a crossing cut short by an early strobe
is never valid (lane partition, Valid).

Latency buffer
--------------

Three 512x64 SRAMs hold the words of the last 512 crossings. The write pointer
steps on ``eng_sof``, so the three words of one crossing share an address. SRAM
``j`` is written with word ``j`` in the cycle after it leaves on ``eng_data``,
and is read only in a phase in which it is not written, so a read never meets a
write. Every crossing is written, valid or not.

Readout
-------

``ttc_l0a`` is sampled once per crossing, in phase 0. An accept of crossing
``C`` targets crossing ``T = C - L0_LATENCY``, both counted at the west input
register. The accept pushes the target address, the event number, the bunch
number of ``C`` and its flags into a derandomizer of 16 entries. The event
number counts accepts, dropped ones too, and is cleared by ``ttc_ecr``.

When a frame is sent, its three words are read from the buffer. A frame is one
header word and three energy words on ``ro_data``, with ``ro_valid``,
``ro_ready`` and ``ro_last`` on the last word. While the strobes are regular a
frame takes four cycles, so accepts are sustained at one per four cycles. An
accept that finds the
derandomizer full is dropped and counted in ``DROPPED_ACCEPTS``, and the next
header carries the drop flag.

``L0_LATENCY`` and ``D``
  Let ``t`` be the clock edge that loads channel 0 of a crossing into the west
  input register. Word ``j`` of crossing ``T`` is written into SRAM ``j`` at edge
  ``t_T + 20 + j`` (18 cycles to the east output register, one to the write
  register, one to the SRAM). A frame that does not wait reads word ``j`` of its
  target at edge ``t_C + 4 + j``, where ``C`` is the accepted crossing. This read
  must come after the target's write and before crossing ``T + 512`` writes the
  same address, 1536 cycles later. With ``t_C = t_T + 3 * L0_LATENCY`` this holds
  for every latency from ``D = 6`` to ``D + 511 = 517``. ``L0_LATENCY`` therefore
  runs from 6 to 517, and its reset value is 6. Other values are refused with
  ``PSLVERR`` and leave the register unchanged. SRAM ``j`` is written at edges
  ``t + 2 + j`` (modulo three) and read at edges ``t + 1 + j``, so a read never
  meets a write while the strobes are regular. A frame that waits reads in the
  same phases, a whole number of crossings later. After a strobe fault a read
  that would meet a write waits for the next free cycle.

Flags
  * Drop: an accept was dropped since the previous header.
  * Overwritten: at least one word of the target was written again before it
    was read, because the frame waited too long. The flag is free when the
    target lies before the last reset (that target is flagged invalid).
  * Invalid target, judged at the accept: the target lies before the last
    reset, before the crossing of the last strobe error, before the last run
    start or within its ``TAPS - 1`` filling crossings, after the last run
    stop, or is a crossing cut short.

Strobe faults
-------------

A strobe that comes too early or too late re-locks the phase counter. The
crossing cut short keeps its own phase markers, so its words are framed
correctly but its last slot is missing. The crossing that begins at the
re-locking strobe carries run bit 0. The lanes clear their histories, no energy
that mixes slots is ever marked valid, and the latency buffer flags every
target before the crossing that the faulting strobe begins as invalid,
whatever ``RUN``, like a target before a run start. For this the west strip
counts crossings from the last run start or strobe error after the lock, and
the readout flags a target that lies further back than that count.

APB register file and coefficient controller
--------------------------------------------

The APB slave runs on ``pclk``. Every setting that the ``clk`` domain uses has
exactly one copy, in ``clk``. An access reaches it through a four-phase
request and acknowledge handshake with held data, and ``PREADY`` stays low
until the acknowledge arrives.

* The ``pclk`` side loads address, direction and write data into flops without
  reset when a request starts, and changes them only when the next request
  starts. The ``clk`` side returns read data and an error bit in flops without
  reset that it loads before raising the acknowledge and holds until the
  request falls. The ``pclk`` side can still finish an access for up to two of
  its edges after a ``clk`` reset, and then reads the answer given before the
  reset.
* Each side sees the other side's reset through a two-stage synchronizer of
  the reset state, so both edges of each reset are synchronized.
* While the ``clk`` domain is in reset, as seen in ``pclk``, an access ends in
  its first access cycle with ``PSLVERR`` and raises no request. A request that
  is waiting when the ``clk`` reset is seen ends with ``PSLVERR``.
* A new request is raised only while the synchronized acknowledge is low, so a
  stale acknowledge can never complete the next access.

Coefficient commands
  A command writes or reads one 64-bit word of one lane: taps A, taps B, the
  coefficient SRAM or the lane registers. It is accepted only while
  ``CONTROL.RUN`` has been 0 for at least 16 cycles, which is longer than the
  longest path of the run flag from the register to any lane SRAM (at most 11
  cycles: the wait for phase 0, the west input register, four hops and the
  address register). Otherwise it is refused with ``PSLVERR`` and nothing is
  sent. An accepted command travels to its lane on the request chain, and the
  lane answers on the response chain after a fixed number of cycles, writes
  too. The APB access ends when the answer arrives, so no command is ever
  outstanding when the next access starts, and setting ``RUN`` never meets a
  command in flight. Note that one APB access through the handshake takes
  longer than 16 ``clk`` cycles, so a command written right after ``RUN`` was
  cleared already finds the window over. The rule guards the lanes but cannot
  be reached from APB alone.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Macro
     - Contents
   * - Taps A, taps B
     - 2 per lane
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 14-bit taps, 128 bits across the pair
   * - Coefficients
     - 1 per lane
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - pedestal, ``a1``, ``a2``
   * - Latency buffer
     - 3 at the top
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - word ``j`` of each crossing

Every SRAM is instantiated through ``sram_256x64`` or ``sram_512x64``. The
wrapper ties the BIST port off, ties ``A_DLY`` to 1 and holds ``A_MEN`` low
while ``scan_en`` is 1. Clock-to-data at the slow corner is 5.15 ns (256x64) and
6.42 ns (512x64), so read data goes into a register at the pins with no logic
in front of it.

The registers that drive SRAM address, data and control pins have no
asynchronous reset, and the write address and data of a coefficient command
come from registers without reset. The memory enable is cleared through its D
input from a copy of the reset synchronized on both edges. In the lanes every
register in the fan-in of an SRAM pin register, and of the clock gates of the
held write data, is cleared through D from the same copy or has no reset: the
sample hop, the lane number, the request's valid bit, the slot counter, the
run stages and the phase bins. An asynchronous reset can then change no lane
SRAM pin, nor any input of its register, between clock edges, so a reset in
mid-run never damages a stored coefficient. SRAM contents survive both resets.

The latency buffer's pin registers take their inputs from the framer and the
readout, whose registers are cleared at once by the reset, so at a reset the
latency buffer can write a word at a wrong address or with wrong data until
its enable closes two edges later. This is harmless. Every target before the
last reset is flagged invalid, and every word that a later target reads is
written by its own crossing after the reset.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 8.316 ns (120.24 MHz rounded down to the picosecond)
     - the chip's clock recovery, north edge middle
   * - ``pclk``
     - 40 ns (25 MHz), asynchronous to ``clk``
     - north edge, east end

In ``shift`` both clocks run at 40 ns. Register groups with an enable (per-slot
fields, the FIR history, settings and buffers) are clock-gated through
``clock_gate``, whose test enable is ``scan_en``. Crossings between ``clk`` and
``pclk`` are two-stage synchronizers or data held stable by the handshake, and
are bounded by a maximum delay of 8 ns.

Clock trunk
~~~~~~~~~~~

At the top, ``clk`` reaches the lanes and the leaf trees through a fixed trunk
of ``sg13g2_buf_16`` stations in the north band, three stations deep. The root
stands on the band's top row, the two branch stations on its middle row, and
the nine taps next to the sinks that they drive.

.. list-table::
   :header-rows: 1

   * - Station
     - Place
     - Drives
   * - root
     - midway between the branch stations (x = 1815 um), fed by the port's
       wire from ``clk`` (x = 2086 um)
     - both branch stations
   * - west branch
     - centre of its taps (x = 669 um)
     - taps of lanes 0 and 1 and of the west strip
   * - east branch
     - centre of its taps (x = 2961 um)
     - taps of lanes 2 and 3 and of the east region
   * - lane taps
     - first band row above each lane's clock pin
     - the lane's ``clk`` pin (0.145 pF in the lane's view)
   * - west taps
     - above the west strip
     - free registers (with the ttc pin registers at the band's west end);
       the three capture clock gates
   * - east taps
     - above the east region, at the mean x of their sinks
     - free registers (with the reset synchronizer); the 28 clock gates; the
       three latency SRAMs

Every tap is three stations from the port. Because the branch stations stand
at the centre of their taps, the two far taps of a branch lie equally far on
either side, and because the root stands midway, both branch wires are equally
long (about 1.15 mm each). What is left unequal is the tap's distance from its
branch station and the tap's load, which sets the spread at the lane pins.

TopMetal1 runs north to south and carries the grid's straps every 86 um across
the band, so the trunk runs east to west on Metal5, the top horizontal signal
layer, and uses TopMetal1 only for its short north-south steps and at the lane
pins. Trunk nets carry a non-default rule of double width and spacing on
Metal4 and Metal5 (0.40 um at 0.42 um on Metal5). TopMetal1 keeps its own 1.64
um width, because a lane's ``clk`` pin lies 2.92 um from its ``rst_n`` pin.
The global router gives clock nets that drive no register the layers Metal5
and TopMetal1. On the signal layers it had taken the trunk to Metal3, where
the branch stations' inputs saw 0.47 ns of slew at the slow corner. The
stations are placed before the tree is built and fixed, and their cells and
nets are marked do-not-touch, so that neither repair nor the tree builder
changes them. Each station input on the trunk has an antenna diode beside its
station, because the router's antenna repair cannot add one to a do-not-touch
net. The routed ECO reads the trunk after each of its detailed routes and
routes a net again that is open or off Metal5. The tree builder is given only
the leaf nets below the taps and the gated nets below them.

A ``buf_16`` is sized for the heaviest stage, the root, which drives about
2.3 mm of Metal5 and two station inputs (0.24 pF extracted at the slow
corner). The same cell at every station keeps the stage delays alike across
corners. On the routed and extracted top of run ``top-route-8`` the stages
gave these late arrivals after the pin (5% derate), with the worst slew at
any station input; release 1.1 (run ``release-2``) was built by the same
scripts and gave the same sign-off and clock insertion figures:

.. list-table::
   :header-rows: 1

   * - Point
     - Slow corner
     - Fast corner
   * - root input
     - 0.058 ns
     - 0.025 ns
   * - branch station inputs
     - 0.287 to 0.288 ns
     - 0.129 to 0.130 ns
   * - tap inputs
     - 0.514 to 0.548 ns
     - 0.235 to 0.263 ns
   * - lane clock pins
     - 0.705 to 0.736 ns
     - 0.316 to 0.336 ns
   * - leaf tree roots (tap outputs)
     - 0.680 to 0.738 ns
     - 0.314 to 0.344 ns
   * - worst slew at a station input
     - 0.152 ns
     - 0.101 ns

The lanes' registers come 1.51 ns after their pin at the slow corner (the
lane's view, measured with a ``buf_16`` at the pin as the trunk drives it),
about 2.2 ns after ``clk``. The top's leaf trees are shallower, so the top's
registers are balanced to the lanes' register arrival: the mean of the four
lane pins' arrival plus the view's insertion. Early registers are raised by
``sg13g2_buf_4`` stages, placed in front of the highest cell whose whole
subtree is early, as far as the hold margin of the registers below allows
(0.1 ns on the global routes, 0.05 ns in the ECO): the latency buffer's data
registers, held early with the SRAMs on their branch, feed the readout's
frame buffers directly, and raising those alone took 101 delay cells in run
release-3. Free registers and clock gates hang on taps of their own,
so that a whole group is raised at its tap rather than leaf by leaf. The
latency SRAMs are clocked from their own tap at 1.11 ns, about 1.1 ns ahead
of the registers (2.22 ns mean) at the slow corner, which their read path
(7.1 ns inside the macro) uses.

Modes
-----

``func``
  ``scan_en`` and ``test_mode`` are 0.

``shift``
  ``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns. Every flop is
  on one of eight chains at the top. Chains 0 to 6 run west to east through the
  four lanes, seven chains in each lane. Chain 7 holds the ``pclk`` flops. No
  chain mixes clocks or ends on a synchronizer's first stage. While
  ``test_mode`` is 1, ``reset_sync`` passes its pin straight through, so a
  shifted value never resets a domain. The SRAM wrappers hold ``A_MEN`` low, so
  shifting never accesses a memory. After scan both resets are applied and the
  coefficients are loaded again.

Resets
------

Both resets are active low and asynchronous at the pins. Each is synchronized
into its own domain by ``reset_sync`` (asserted at once, released after two
edges) and into the other domain by a two-stage synchronizer.

``rst_n`` alone
  Clears every ``clk`` register: the pipeline, the phase counter and its lock,
  all settings to their reset values (``RUN`` 0, ``L0_LATENCY`` 6, lane
  registers), the counters, the derandomizer and the readout. ``eng_valid``,
  ``eng_sof`` and ``ro_valid`` are low during reset. SRAM contents are kept, and
  the latency buffer's old crossings are flagged as invalid targets. In
  ``pclk`` a waiting access ends with ``PSLVERR``, and every access ends at
  once with ``PSLVERR`` until the release is seen.

``presetn`` alone
  Clears the APB slave and the ``pclk`` side of the handshake. The ``clk`` side
  sees the request fall and clears its acknowledge. A write that the ``clk`` side
  had already taken completes with the held data, so a setting ends with its
  old or its new value. No setting changes.

Minimum lengths
  * ``rst_n``: 16 ``clk`` cycles (133 ns). The ``pclk`` side must see the
    ``clk`` reset through two ``pclk`` stages, which takes up to three ``pclk``
    periods (120 ns). Every ``clk`` register is cleared as soon as the reset
    reaches it, because the assertion is asynchronous in every ``reset_sync``,
    except the lane registers in the fan-in of the SRAM pin registers
    (Memories), which are cleared through D at the third edge.

  * ``presetn``: 4 ``pclk`` cycles. The ``clk`` side sees the request fall within
    three ``clk`` cycles and drops its acknowledge, which the ``pclk`` side must
    see low through its two stages before a new request can start.

Release order
  Each lane synchronizes ``rst_n`` again, so the lanes leave reset two cycles
  after the top's ``clk`` logic. The phase counter leaves reset at phase 1, so
  the first strobe marker of the west strip reaches lane 0 after lane 0 has
  left reset, with one cycle to spare. This keeps the west crossing count and
  the buffer's write pointer in step from the first crossing.

Floorplan
---------

Both SRAM sizes are 784.48 um wide, so they set the widths.

Lane
  830 um wide, which leaves 22.8 um beside the SRAMs on each side. Taps A sits
  at the north edge (R0, pins facing south). Taps B (MX, pins facing north) and
  the coefficient SRAM (MX) are stacked at the south edge with a band of about
  50 um between them for the coefficient SRAM's interface registers. The logic
  band between the northern and southern SRAMs carries the datapath west to
  east and every feedthrough. Metal1 to Metal4 are blocked over the SRAMs, so no
  long bus crosses them. The height of 343 rows (a die of 1307.88 um) was
  solved for 52% starting utilization before scan replacement and is kept,
  because it sets the top's outline and pins. Counted after scan
  replacement, as the top counts its own, the lane starts higher, since 52%
  on that basis needs a die over the lane's die-area goal. Halos are set by the floorplan script, because the
  platform's 40 um default does not fit the 50 um band or the side gaps.
  After the scan stitch, every SRAM pin whose net reaches a cell more than
  100 um away gets a buffer beside it, because a scan hop across an SRAM on
  the pin's net breaks the SRAM's slew or load limit.

Top
  A 3:1 strip with west and east as the short edges. A west strip of 40 um
  holds input capture and alignment, two capture flops a row. The four lanes
  follow with 30 um channels, which carry only straight hops. The east region
  of about 693 um holds the three 512x64 SRAMs turned a quarter turn
  (191.34 um wide each, R90) side by side, each with a pin channel on its east
  side for its read registers and frame buffer, then the framer, readout, APB
  and coefficient control above them. A scan flop is 16.8 um wide and rows
  keep 2.5 um from a macro's side, so the first pin channel (27.84 um) holds
  one flop a row and the other two (44.1 um) two a row. The east channel also
  holds ``ro_data`` and its word select. A north band of at least 40 um above the lanes carries the clock
  trunk, reset and test distribution and the few wires between the west strip
  and the east region. Turned, the SRAMs' Metal4 supply pins run east to west,
  so their macro grid lays Metal5 straps along them. The first estimate was
  4.26 mm by 1.42 mm, which is solved again from the first synthesis.

Derivation
  The outline scripts solve both levels from the synthesized cell area. The
  figures below are those of runs ``lane-place-2`` and ``top-place-1``.

  * Lane: 274,531 um2 of cells (tie cells included) and 279,542 um2 of SRAMs
    need a core of 1,065,525 um2 at 52%. At a core width of 824.16 um this is
    1292.8 um of core height, and the die is 830 x 1304.10 um with the core
    margins.
  * Top: the cells and the 450,307 um2 of latency SRAMs need about
    1,162,000 um2 of free core at 54%. The height is set by the lane
    (1304.10 um) plus the north band and the core margins, and a width of
    three times the height leaves the east region after the 40 um west strip, four
    lanes and three 30 um channels. In run ``top-route-2`` the die is
    4183.20 x 1394.82 um with a 49.1 um north band and a 692.9 um east region,
    and the free core is the planned 54%. (With a 50 um west strip and 40 um
    channels, as in ``top-place-1``, the east pin channels overfilled.)
  * The three latency SRAMs turned take 3 x 191.34 = 574 um of the east
    region's width. Unturned they would need 784.48 um plus margins, and the
    die could not be 3:1 at 54%.

Pins
  West: ``adc_*``, ``scan_in[7:0]``. North, from west to east: ``ttc_strobe``,
  ``ttc_l0a``, ``ttc_bcr``, ``ttc_ecr`` at the west end, ``clk``, ``rst_n``,
  ``scan_en`` and ``test_mode`` at the middle, ``apb_*``, ``pclk`` and ``presetn``
  at the east end. East: ``eng_*``, ``ro_*``, ``scan_out[7:0]``.

Utilization
  Measured by the project's own script: lane = (cells + SRAMs) / lane core; top
  = (top cells + latency SRAMs) / (top core minus lane outlines and channels).
  Taps, fill and decap are not counted.

Layers and power
  Lane signals use Metal1 to Metal5 and TopMetal1. Top signals use up to
  TopMetal1, and TopMetal2 carries power only. The lane has Metal1 rails, Metal5
  straps across the SRAMs' Metal4 pins and TopMetal1 straps as its supply pins.
  The top has a TopMetal1 and TopMetal2 grid joined to the lanes' TopMetal1
  pins. TopMetal2 lines wider than 5 um keep 5 um to any line beside them over
  more than 50 um. The static drop limit of 3% is shared as 1.5% in the lane and
  1.5% at the top.

Clock tree
  One tree per level. The top's ``clk`` enters at the middle of the north edge
  and runs along the north band in the clock trunk (Clocking). Lane clock pins
  sit at the same place in every lane, and the top balances to the lanes'
  register arrival given in their timing views. SRAM clock pins are clocked
  early for read paths.

Spare and decap cells
---------------------

Both levels carry spare gates for metal-only fixes after tapeout, and decap
cells in the rows' gaps. Neither changes the function.

Spare group
  A group is 13 cells in three rows, 16.8 um wide and 11.34 um tall
  (174.2 um2). A fix takes a spare's input off its tie net and joins it to the
  logic with metal only.

  .. list-table::
     :header-rows: 1

     * - Row
       - Cells
       - Inputs tied to
     * - 1
       - ``sg13g2_sdfrbpq_1`` (the design's scan flop)
       - ``D``, ``SCD``, ``SCE`` to tie-low 2, ``CLK`` to tie-low 0, ``RESET_B`` to tie-high
     * - 2
       - tie-low 0, ``inv_2``, ``buf_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, tie-low 1
       - inverter, buffer, NAND and NOR to tie-low 0, AND-OR to tie-low 1
     * - 3
       - ``o21ai_1``, ``xor2_1``, ``mux2_1``, tie-low 2, tie-high
       - OR-AND to tie-low 1, XOR and mux to tie-low 2

  No tie cell drives more than eight pins, the kit's fanout limit. Names are
  ``spare_NN_ROLE`` (``spare_07_mux``) with tie nets ``spare_NN_lo0`` to
  ``spare_NN_lo2`` and ``spare_NN_hi``. A spare flop that a fix takes into use
  gets its clock from a leaf net of its domain with fewer than eight sinks,
  or through the group's own ``buf_2`` where no such leaf is near (the north
  band and the lane channels), and its reset from that domain's synchronizer
  (``u_clk_reset_sync`` for ``clk``, ``u_pclk_reset_sync`` for ``pclk``, the
  lane's own for the lane). Its scan pins stay tied, so it stays outside the
  chains.

  A group offers eight gates and one flop. In the routed top of run
  ``spares-1``, four groups lie within 200 um of the middle of the APB slave
  and of the register file, and eight to nine within 330 um, so a 30-gate fix
  there uses wires of up to 330 um, which ``pclk``'s 40 ns period allows. In
  the lane, three groups lie within 150 um of the middle of the unfolding
  stage and ten within 330 um.

Count and pitch
  The count is 2.5% of the standard-cell area at global placement, over the
  group area, because the tree and the repairs add 18 to 26% to that area
  later (run ``release-2``: lane 322,776 to 407,458 um2, top 206,466 to
  242,741 um2). This gives about 2% of the final cells. The groups stand on a
  grid whose pitch spreads that count over the outline of the rows. A grid
  cell without logic or without room for a group gets none. Every row point
  within 60 um of a placed cell must lie within 140 um (Manhattan) of a group
  centre, which leaves 10 um for the cells that move or are added later. A
  greedy cover adds groups where the grid leaves points out, or places them
  all where the grid pitch would exceed that reach.

  * Lane: the grid binds. On the global placement of run ``release-2`` it
    gave 48 groups at a 135 um pitch (8,361 um2, 2.6% of the cells then),
    over the main logic band and the coefficient band.
  * Top: the reach binds, because the logic lies in strips around the lanes
    (the west strip, the north band, the pin channels beside the latency SRAMs
    and the east region). On the same placement it gave 67 groups
    (11,670 um2, 5.7% of the cells then, 4.8% of the final cells). The lane
    channels and the gap west of the SRAMs carry only straight hops and tie
    cells, so they hold no group, and tie cells are not counted as logic.

  In the lane the groups keep 40 um from the pin edges of the taps SRAMs and
  20 um from that of the coefficient SRAM, where the registers, buffers and
  hold cells of the SRAM nets stand. The groups keep off the north band's three lowest rows,
    its middle row and its top row, with the rows beside them, where the clock
    trunk places its stations at the tree stage.

Protection
  The groups are placed by ``flow/common/spares.tcl`` after scan stitching in
  the global placement hook, so the chains leave them out. Every spare is FIRM
  from then on, so that legalization, the tree and the ECO place around it.
  The gates, ties and tie nets are dont_touch, so that repair, buffer removal
  and the tree builder leave them. The flop is not dont_touch, because a
  dont_touch flop stops the tree builder. Its clock pin is tied, so it is no
  sink of any tree, and its output drives nothing, so no repair sees it. The
  flow calls ``remove_buffers`` only with a list of names.

Decap cells
  ``sg13g2_decap_8`` and ``sg13g2_decap_4`` fill every gap of four sites or
  more after global route and before detailed routing
  (``flow/common/decaps.tcl``), so that the router sees their Metal1. Placed
  after routing, they break Metal1 spacing. They are FIRM, so the router's
  antenna diodes go into the gaps left (one to three sites) or push no decap.
  Since every gap that fits one takes one, the trunk stations and the tree's
  buffers have decaps beside them wherever the rows leave room. Fill cells
  take what is left after routing. The ECO at the top and the lane's antenna
  stage remove the fill and the decaps with ``remove_fillers``, and put each
  decap back where its sites are still free once their own cells are legal.
  Those places held decaps in the first detailed route, so no signal wire
  uses their Metal1. In run ``spares-1`` the lane took 25,307 decaps
  (301,230 um2) and the top 40,539 (501,754 um2).

Checks
  Two scripts of ``make signoff`` hold the spares on the final layout: every
  placed logic cell (taps, fill, decap and antenna diodes aside) lies within
  150 um (Manhattan, cell centre to group centre) of a group, and every spare
  of the placed database is in the final one with its master, place,
  orientation and tie nets.
