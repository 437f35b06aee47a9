Slice placement
===============

The slice is placed on its square outline at 54% starting utilization,
with the eight macros in the 2 x 4 array at the north edge and all pins on
the south edge, which faces the top's spine. Three runs decided the
present RTL.

slice-place-1 came from the first netlist at eight contexts (57,715 cells).
It closed to within 14 ps, which left the RTL as it was apart from the
context count.

::

  tns max -673.81
  wns max -13.35
  Design area 14107 um^2 60% utilization.

The context count was then set to 4, the legal value nearest the planned
27,000 cells (48,281 cells at 4, 57,715 at 8, 66,995 at 12, from the
synthesis of 16:05). slice-place-2, on that netlist, still missed by
2.7 ps. Its worst paths started at the write-queue count and head flops of
the CMB bank, ran through the queue multiplexer into the write check (a
256:1 select of the lane-written bits) and on into the fetch pick up to
the macro address pins.

The fix registered the offered write (slot, lanes and valid) and the
queue-valid bits that the pick compares against, for 30 flops. The bank's
old and new versions were run side by side on random inputs for 10 million
cycles with no mismatch. slice-place-3, on commit 83ac9e0, met setup with
44 ps to spare. Its worst setup path now runs from the offer register to
the lane-written bits of the write check.

::

  tns max 0.000
  wns max 0.000
  worst slack max 43.700
  worst slack min 23.624
  derates early/late: cells 0.95 1.1025, nets 0.95 1.05, typical-only macros 0.9 1.155

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - cells (synthesis)
   * - slice-place-1
     - -13.4
     - -674
     - 57,715
   * - slice-place-2
     - -2.7
     - -22.1
     - 47,391
   * - slice-place-3
     - +43.7
     - 0
     - 47,261

Not yet met in slice-place-3: ten pins over the 100 ps data transition
limit, the worst the output head_data[17] at 121 ps and the rest within
7 ps. The clock is ideal at this stage, so skew, the clock transition
limit and parasitics from a route are still to come. The picture is
sqe_slice-placed.png.

::

  head_data[17]                         100.00  120.96  -20.96 (VIOLATED)
  place14303/Y                          100.00  106.54   -6.54 (VIOLATED)

slice-place-4, on commit cf5a680, is the placement that the clock tree
starts from. Its repair after legalization keeps a 10% slew margin, which
cleared the ten transition misses of slice-place-3. The worst setup slack
fell from 43.7 to 36.3 ps, with hold still at 23.6 ps, ideal clocks.

::

  tns max 0.000
  wns max 0.000
  worst slack max 36.342
  worst slack min 23.624
