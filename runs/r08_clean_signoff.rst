r08: first sign-off from a clean checkout
=========================================

``make signoff`` from a fresh clone of commit 48f8066 with an empty build folder, at the pinned thread
count of 8. The run built its own layout from the RTL (frozen at 34a4ea3) to GDS and the views, and ran
the whole sign-off and the own checks. It has no ECO stage, which came after it.

Result
------

::

   SIGNOFF PASS pue: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: the sign-off command and every own check passed

The goals check includes the frozen outline (die area 27,833.8 um2). The figures equal r07's, which was
built at 6 threads in a scratch folder: setup slack +55.7 ps and hold slack +9.8 ps over both modes and
all corners, 52,618 placed cells, utilization 0.590, SLVT 9.1%, power 66.3 mW on the workload, and
static IR drop 2.70% on VDD (18.9 mV) and 2.56% on VSS (17.9 mV).

IR drop, read from the current map
----------------------------------

The drop on VDD, binned over 8 x 6 um from sign-off's ``ir/VDD.voltage.csv``, is highest in the three
SRAM channels and rises toward their north ends. The first channel reads 15 to 19 mV over its top 20 um,
the second 12 to 14 mV and the third 11 to 13 mV, against 9 to 11 mV in the south band under them.

The channels hold the bank input registers, the read-data muxes, the SRAM clock gates and the hold
buffers on the SRAM inputs, the densest current in the block. Counting the vias of the grid in the DEF
by region gives the cause::

   region      M5-M6  M6-M7  M7-M8  M8-M9
   channel 1      54      0      0      0
   channel 2      36     18      8      0
   channel 3      36     18      8      4

No M7 strap of the regular 21.6 um pitch falls inside the first channel (the straps nearest it lie over
the SRAMs on either side, 8 and 14 um from its middle), so its cells draw their supply sideways along the
thin M6 straps over the SRAMs. The second channel's M7 pair lies partly in the SRAM's halo. The worst
point does not depend on which cells land where, only on the strap pitch against the SRAM pairs' pitch,
so a different placement would not have removed it.

Fix
---

``flow/pdn.tcl`` now finds each channel from the SRAM pairs and gives every channel that no regular M7
pair crosses an M7 pair of its own down its middle (channels 1 and 2, at x = 38.2 and 85.6 um), joined
to every M6 and M8 strap across it. An M8 pair along the north edge shortens the way from the channels'
top rows to M8, where the regular pitch ends 18 um below the core's top. Signals keep M1 to M7, and the
pass-through's M6 tracks over the row are not touched.

Trial x1 judged the change with ``signoff run --only ir`` on a layout built to GDS with it:

.. list-table::
   :header-rows: 1

   * - Rail
     - r08
     - x1
   * - VDD
     - 2.70% (18.9 mV)
     - 1.97% (13.8 mV)
   * - VSS
     - 2.56% (17.9 mV)
     - 1.89% (13.2 mV)

Not checked here
----------------

The scan shift, four-state, latency, SLVT, fanout, floorplan and clock report checks ran and passed in
the run. The current density of the straps is not judged (the kit gives no limit).
