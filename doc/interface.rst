Vattern-DSP interface
=====================

This document gives every port and register of ``vattern_top`` and
``vattern_lane``, and what happens wherever two requests can meet on one address
or resource. Timing of the data path and the arithmetic are in the
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 120.24 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - ``clk`` domain reset, active low, at least 16 ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 4 ``pclk`` cycles
   * - ``adc_sample``
     - in
     - 144
     - ``clk``
     - Channel ``c`` in bits ``[12c+11:12c]``, unsigned, held for the three
       cycles after the cycle in which ``ttc_strobe`` is high
   * - ``adc_gain``
     - in
     - 12
     - ``clk``
     - Gain bit of channel ``c`` in bit ``c``, held like ``adc_sample``
   * - ``ttc_strobe``
     - in
     - 1
     - ``clk``
     - High for one cycle per crossing, one cycle before the crossing's samples
   * - ``ttc_l0a``
     - in
     - 1
     - ``clk``
     - Level-0 accept of the crossing, read in the strobe cycle only
   * - ``ttc_bcr``
     - in
     - 1
     - ``clk``
     - Bunch counter reset, read in the strobe cycle only
   * - ``ttc_ecr``
     - in
     - 1
     - ``clk``
     - Event counter reset, read in the strobe cycle only
   * - ``eng_data``
     - out
     - 64
     - ``clk``
     - Energy word ``j``: channel ``3p+j`` in bits ``[16p+15:16p]``, signed
   * - ``eng_sof``
     - out
     - 1
     - ``clk``
     - High on word 0 of every crossing
   * - ``eng_valid``
     - out
     - 1
     - ``clk``
     - High while the energies are valid
   * - ``ro_data``
     - out
     - 64
     - ``clk``
     - Readout frame: one header word, then energy words 0, 1 and 2
   * - ``ro_valid``
     - out
     - 1
     - ``clk``
     - ``ro_data`` holds a word
   * - ``ro_ready``
     - in
     - 1
     - ``clk``
     - The receiver takes the word in this cycle
   * - ``ro_last``
     - out
     - 1
     - ``clk``
     - Last word of a frame (energy word 2)
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address; bits ``[1:0]`` are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - End of the access
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``clk``, ``pclk``
     - Chain inputs; chain 7 is the ``pclk`` chain
   * - ``scan_out``
     - out
     - 8
     - ``clk``, ``pclk``
     - Chain outputs

Energy stream
  A word is sent in every cycle. ``eng_sof`` marks word 0, and words 1 and 2
  follow in the next two cycles. ``eng_valid`` has the same value on the three
  words of a crossing. There is no backpressure.

Readout stream
  A word is transferred in a cycle in which ``ro_valid`` and ``ro_ready`` are
  both high. While ``ro_valid`` is high and ``ro_ready`` is low, ``ro_data``,
  ``ro_last`` and ``ro_valid`` hold. ``ro_valid`` can be low between the words
  of a frame. After a reset or a strobe fault the first frames may start
  later. Frames keep the order of their accepts.

Readout header word
  .. list-table::
     :header-rows: 1

     * - Bits
       - Field
     * - 63
       - Drop: an accept was dropped since the previous header was loaded
         into ``ro_data``
     * - 62
       - Overwritten: a word of the target was written again before it was
         read; free when the target lies before the last reset (that target
         is flagged invalid)
     * - 61
       - Invalid target, judged at the accept: the target lies before the
         last reset, before the crossing of the last strobe error, before the
         last run start or within its ``TAPS - 1`` filling crossings, after
         the last run stop, or is a crossing cut short
     * - 60:48
       - 0
     * - 47:24
       - Event number
     * - 23:12
       - Bunch number of the accepted crossing
     * - 11:9
       - 0
     * - 8:0
       - Latency buffer address of the target crossing

Lane ports
----------

Every port of ``vattern_lane`` is registered inside the lane. Bus slots are
numbered from bit 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Main clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronized ``clk`` reset from the top, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - north
     - Test controls
   * - ``lane_id``
     - in
     - 2
     - north
     - Lane position, tied at the top
   * - ``sample_in``
     - in
     - 156
     - west
     - Four 39-bit sample slots; slot 0 is this lane's group
   * - ``sample_strobe_in``, ``sample_run_in``
     - in
     - 1 each
     - west
     - Strobe and run bit of the groups
   * - ``sample_out``
     - out
     - 117
     - east
     - Input slots 1 to 3 as output slots 0 to 2
   * - ``sample_strobe_out``, ``sample_run_out``
     - out
     - 1 each
     - east
     - Strobe and run bit, one hop later
   * - ``energy_in``
     - in
     - 144
     - west
     - Three 48-bit energy slots from the lanes to the west
   * - ``energy_out``
     - out
     - 192
     - east
     - Slot 0 is this lane's group, input slots 0 to 2 as output slots 1 to 3
   * - ``energy_strobe_out``, ``energy_valid_out``
     - out
     - 1 each
     - east
     - Marker of energy slot 0 and valid bit of this lane's group
   * - ``coef_req_in``
     - in
     - 78
     - east
     - Coefficient request from the east
   * - ``coef_req_out``
     - out
     - 78
     - west
     - Request, one hop later
   * - ``coef_resp_in``
     - in
     - 65
     - west
     - Coefficient response from the west
   * - ``coef_resp_out``
     - out
     - 65
     - east
     - Response with this lane's answer merged in
   * - ``scan_in``
     - in
     - 7
     - west
     - Chains 0 to 6
   * - ``scan_out``
     - out
     - 7
     - east
     - Chains 0 to 6

A sample group is ``{gain2, sample2, gain1, sample1, gain0, sample0}`` with the
field of slot ``j`` in bits ``[13j+12:13j]`` (gain in the top bit). An energy
group holds the energy of slot ``j`` in bits ``[16j+15:16j]``.

Coefficient request (78 bits): ``[77]`` valid, ``[76]`` write, ``[75:74]`` lane,
``[73:72]`` target (0 taps A, 1 taps B, 2 coefficients, 3 lane registers),
``[71:64]`` address, ``[63:0]`` write data. A lane acts on a valid request whose
lane field equals ``lane_id`` and passes every request on unchanged.

Coefficient response (65 bits): ``[64]`` valid, ``[63:0]`` read data. A lane ORs
its answer into the response from the west, so at most one lane answers at a
time. A write is answered with valid and zero data.

At the top, ``sample_in[155:117]`` of lanes 1 to 3, ``energy_in`` and
``coef_resp_in`` of lane 0 are tied to 0. ``energy_out[191:144]`` of lanes 0 to
2, ``sample_out`` and the strobes of lane 3, ``energy_strobe_out`` and
``energy_valid_out`` of lanes 0 to 2 and ``coef_req_out`` of lane 0 are left
open. ``lane_id`` is tied to the lane's position.

Lane registers
  Reached with target 3. Addresses other than those below read 0 and ignore
  writes. All are cleared to their reset values by ``rst_n``.

  .. list-table::
     :header-rows: 1

     * - Address
       - Bits
       - Reset
       - Name
     * - 0, 1, 2
       - ``[4:0]``
       - 0
       - Phase bin of slot 0, 1, 2
     * - ``4 + 2j + g``
       - ``[11:0]``
       - 64
       - Gain scale of slot ``j`` and gain bit ``g`` (6 fractional bits)

APB registers
-------------

All registers are 32 bits wide and lie in the ``clk`` domain. Unlisted bits
read 0. An access to an address not listed, or a write to a read-only
register, ends with ``PSLVERR`` and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - rw
     - 0
     - ``[0]`` ``RUN``
   * - 0x04
     - ``STATUS``
     - ro
     - 0x2
     - ``[0]`` phase counter locked, ``[1]`` coefficient commands accepted,
       ``[8:4]`` derandomizer entries in use (an entry is in use from its accept
       until its last energy word is loaded into ``ro_data``)
   * - 0x08
     - ``L0_LATENCY``
     - rw
     - 6
     - ``[9:0]`` latency in crossings, 6 to 517; a write of any other 32-bit
       value ends with ``PSLVERR`` and is not written
   * - 0x0C
     - ``STROBE_ERRORS``
     - ro
     - 0
     - ``[15:0]`` strobe errors, saturating
   * - 0x10
     - ``DROPPED_ACCEPTS``
     - ro
     - 0
     - ``[15:0]`` dropped accepts, saturating
   * - 0x14
     - ``EVENT_NUMBER``
     - ro
     - 0
     - ``[23:0]`` number that the next accept gets
   * - 0x18
     - ``BUNCH_NUMBER``
     - ro
     - 0
     - ``[11:0]`` bunch counter
   * - 0x20
     - ``COEF_ADDRESS``
     - rw
     - 0
     - ``[7:0]`` address, ``[9:8]`` target, ``[13:12]`` lane
   * - 0x24
     - ``COEF_WDATA_LO``
     - rw
     - 0
     - Write data ``[31:0]``
   * - 0x28
     - ``COEF_WDATA_HI``
     - rw
     - 0
     - Write data ``[63:32]``
   * - 0x2C
     - ``COEF_COMMAND``
     - wo
     - 
     - ``[0]`` 1 writes the word, 0 reads it; reads return 0
   * - 0x30
     - ``COEF_RDATA_LO``
     - ro
     - 0
     - Read data ``[31:0]`` of the last read command
   * - 0x34
     - ``COEF_RDATA_HI``
     - ro
     - 0
     - Read data ``[63:32]``

A ``COEF_COMMAND`` write is refused with ``PSLVERR`` unless ``RUN`` has been 0
for at least 16 ``clk`` cycles. An accepted command ends the APB access when the
lane's answer arrives.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB access while the previous handshake is still closing (acknowledge
       not yet low, for example after ``presetn``)
     - ``PREADY`` stays low; the request is raised once the synchronized
       acknowledge is low
   * - APB access while ``clk`` is in reset, as seen in ``pclk``
     - Ends in its first access cycle with ``PSLVERR``, no request
   * - ``rst_n`` while an access waits for its acknowledge
     - The access ends with ``PSLVERR`` once the reset is seen in ``pclk``;
       whether a write took effect before the reset is free, and the reset
       then clears the setting anyway
   * - ``presetn`` while the ``clk`` side handles a request
     - The held data stays stable; a write ends with the old or the new value,
       and the ``clk`` side drops its acknowledge when it sees the request fall
   * - First access after either reset ends
     - Handled normally, with the reset values of the settings
   * - APB access in the two ``pclk`` cycles after ``presetn`` rises
     - ``PREADY`` stays low until the slave leaves reset; the access is then
       handled as the rows above say
   * - Coefficient command while ``RUN`` is 1 or was 1 within 16 cycles
     - ``PSLVERR``, nothing sent to the lanes
   * - ``RUN`` written while a command is in flight
     - Cannot happen: the command's access ends only with the lane's answer
   * - Accept with the derandomizer full (16 entries)
     - Dropped, ``DROPPED_ACCEPTS`` counts it, the next header has the drop flag;
       the event number still advances
   * - Accept while ``ro_ready`` is held low
     - Stored while there is room; frames leave in order once ``ro_ready`` rises
   * - Latency buffer read against a write of the same SRAM
     - Never in the same cycle; the write keeps its cycle and the read waits for
       the next free one
   * - Frame that waits until its target is written again
     - Sent with the overwritten flag; its words are whatever the SRAM holds
   * - ``L0_LATENCY`` written below 6 or above 517
     - ``PSLVERR``, value unchanged
   * - ``L0_LATENCY`` changed while accepts are waiting
     - Entries already pushed keep the target computed at their accept
   * - Strobe early or late
     - Counted and re-locked; the next crossing has run bit 0 (specification,
       strobe faults)
   * - ``ttc_bcr`` and ``ttc_l0a`` in the same crossing
     - The header carries bunch number 0
   * - ``ttc_ecr`` and ``ttc_l0a`` in the same crossing
     - The accept gets event number 0
