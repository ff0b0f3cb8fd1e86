top-cts-1: top clock tree and a failed global route
===================================================

The placed top of ``top-place-1`` was taken through the clock tree with lane
views written from the lane's ``4_cts`` database (``make top-cts``, then
``make top-global-route``). Global route failed, so nothing was routed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS, slow
     - Hold, slow
     - Hold WNS / TNS, fast
     - Overflow
     - Cells
   * - place (``top-place-1``)
     - +0.095 / 0
     - -0.43 (not repaired)
     - n/a
     - n/a
     - 9,738
   * - ``4_cts``
     - -0.399 / -3.63
     - +0.054
     - -0.081 / -0.17
     - n/a
     - 12,070 (821 clock, 1,682 hold)
   * - global route
     - n/a
     - n/a
     - n/a
     - 42,236 (GRT-0116)
     - 14,404 (2,334 diodes)

.. code-block:: text

   overflow by layer: Metal2 10,811  Metal3 3,709  Metal4 20,615  Metal5 1,544  TopMetal1 5,557

Findings
--------

* The placement electrical misses of ``top-place-1`` are gone after the tree.
  The 192 latency-buffer read-data registers were moved beside their SRAM pins
  and 235 wire buffers removed (A_DOUT load), and ``repair_design`` fixed the
  buffers over fanout 8.
* The top's registers arrive at 3.1 to 4.3 ns at the slow corner, about 1.2 ns
  of skew, and hold repair spent 1,682 delay cells on it. Some sit on
  setup-critical readout paths: the -0.399 ns path carries four delay cells
  (about 3.1 ns). The tree is the stock builder's, not the planned north-band
  trunk.

Diagnosis of the overflow
-------------------------

The committed placement already overflows in a trial global route (about
17,900 against 31,300 after the tree, summed over the congestion report).
Nearly all of it is vertical, over the three turned SRAMs, in their 29 um pin
channels and over the east 200 um of ``u_lane3``. Each latency SRAM has 141
live nets and 206 tie-offs along its 784 um pin edge, which must reach the
logic in the north of the east region through channels of about 78 vertical
tracks, and the first channel also receives the 463 east pins of ``u_lane3``.
The east region floorplan must change: wider pin channels with the SRAM
register bands in them, SRAM pins that do not share ``u_lane3``'s channel, and
the SRAM write data registered at the pins from ``u_lane3``'s energy output.
Lower global-route adjustments on Metal2 and Metal3 did not reduce the
overflow.

.. image:: top_cts_1.png

Not run: detailed route, DRC, antenna deck, IR drop, ``signoff``.
