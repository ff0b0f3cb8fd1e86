top-place-2: east region turned to face east
============================================

``top-cts-1`` showed the top's global route overflowing over the east region,
and a trial global route on the placement of ``top-place-1`` already overflowed
by about 17,900 (summed over the congestion report). This run changes only the
east region and is judged by the same trial global route on ``3_place.odb``.

Changes
-------

* The three 512x64 SRAMs are turned R90, so their pins face east, away from
  ``u_lane3``, whose 463 east pins no longer land in an SRAM pin channel. The
  first SRAM sits 4.2 um from ``u_lane3`` and the rest of the width forms three
  pin channels of about 27.8 um.
* Neighbouring SRAM pins tied to the same level share one tie cell (at most
  eight pins), which removes 540 of the 618 tie cells.
* Each ``ro_data[i]`` pin is placed on the east edge at the height of
  ``A_DOUT[i]``.
* After global placement, a hook moves the read-data registers, frame buffers
  and the ``ro_data`` word select into the pin channels, level with their bit,
  before scan stitching and repair.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Trial global route overflow
     - 17,871
     - 4,772
   * - of it Metal2 / Metal3 / Metal4 / Metal5 / TopMetal1
     - 3,940 / 1,290 / 7,719 / 470 / 4,452
     - 758 / 157 / 2,014 / 212 / 1,631
   * - Setup WNS / TNS, slow, after placement
     - +0.095 / 0
     - +0.194 / 0
   * - SRAM ``A_DOUT`` load misses
     - up to 0.24 pF
     - none
   * - Starting utilization (floorplan)
     - 54.6%
     - 54.3%

.. code-block:: text

   worst slack max 0.194
   tns max 0.000
   check_sram_pins: 7 SRAMs, 228 driving flop pins, 0 misses

The floorplan check (now also holding the SRAM orientation, the gap to
``u_lane3``, the channel widths and the ``ro_data`` heights) and the scan shift
simulation pass on this placement.

.. image:: top_place_2.png

Still open
----------

About 4,800 of overflow remains, spread over the upper half of the SRAMs.
About 366 nets cross the east region vertically at y = 700 um (116 of them
the coefficient chain of ``u_lane3``) against about 330 vertical tracks, since
only TopMetal1 runs across the turned SRAMs. Moving the lane's ``coef_req_in``
and ``coef_resp_out`` pins above the SRAM tops (about 810 um) would take
116 to 143 nets out of that cut and needs a lane rebuild. The clock-tree stage
of ``top-cts-1`` now stops with DPL-0036, because its register move piles
cells into the full pin channels. Not run: clock tree, routing, ``signoff``.
