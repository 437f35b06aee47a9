Top placement
=============

The top is a 2:1 outline of 693.36 x 346.72 um with the eight slices in
two rows of four, 10.8 um channels between them and a 40 um spine between
the rows. The slices are placed from their abstract and the Liberty views
of slice-place-1. Three runs decided the present flow and RTL.

top-place-1 stopped in timing-driven global placement, whose virtual
buffering gave up on the ``scan_en`` port buffer::

  [CRITICAL RSZ-2008] buffering pin input425/Y: wire step options empty

The cause, found afterwards, is the slice view's ``scan_en`` pin: the
placed slice still drove its 8,800 scan enables from one unbuffered pin
(10.8 pF in the view), because both modes hold ``scan_en`` constant and
repair skips constant nets. The placement stages now release the test pins
from case analysis while they repair (``free_test_ports.tcl``), so the
slice buffers its ``scan_en``. The committed top settings still place the
top without the timing-driven passes, and the repair stage that follows
buffers and sizes the long nets. Placing the top timing-driven again on
the four-context slice's views was run afterwards (worst slack +4.5 ps)
with settings that are not part of this commit.

top-place-2 then placed, and missed by 292 ps. Every failing path started
at dl_peer_up, which arrives 444 ps into the cycle and went unregistered
into the final merge stage's send decision, through nine wire buffers::

  Startpoint: dl_peer_up (input port clocked by core_clk)
  Endpoint: u_dispatch.u_final.skid1_valid$_SDFF_PN0_
                                   -291.583   slack (VIOLATED)

The fix registers dl_peer_up before the send decision and the credit
clear, and leaves only an AND gate between the pin and the credit flop, so
that a credit returned in the first cycle of the link still counts.
dl_valid now falls in the second cycle after the peer goes down, which
the interface chapter states. top-place-3, on commit cebfc31, met setup by
4 ps, with the worst path now from hu_ready (611 ps in) to the final
head stage::

  tns max 0.000
  wns max 0.000
  worst slack max 4.149
  worst slack min 10.864

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst start
   * - top-place-2
     - -291.6
     - -860
     - dl_peer_up
   * - top-place-3
     - +4.1
     - 0
     - hu_ready

Not yet met in top-place-3: seven long spine nets over the 100 ps data
transition limit (up to 214 ps), which the repair after the clock tree has
to buffer. The slice views are those of the eight-context slice, so the
top must be placed again on the views of the present slice. The picture is
sqe_top-placed.png.

::

  wire10901/A                           100.00  213.67 -113.67 (VIOLATED)
  wire10860/A                           100.00  209.28 -109.28 (VIOLATED)

top-place-4 placed the top again on the views of the placed four-context
slice, with the timing-driven passes on (the slice view's ``scan_en`` pin
now buffered) and a 10% slew margin in the repair after legalization. The
outline shrank to 658.80 x 329.44 um with the slice. It met setup by
4.5 ps, and nine pins stayed over the transition limit (worst 193 ps on a
long-wire buffer of ``scan_in[5]`` in the middle channel).

top-place-5, on commit be04f9f, is the placement that the clock tree and
route start from. It reads the views that the slice writes once its tree
is built (``slice-tree-views``), whose clock pin loads one buffer and
whose arcs carry the tree's latency. It met setup by 3.7 ps and hold by
10.7 ps with ideal clocks, and all floorplan checks pass. Thirteen pins
are over the transition limit, the worst a placement buffer at 306 ps;
the repairs of the tree and route stages take them on.

::

  tns max 0.000
  wns max 0.000
  worst slack max 3.698
  worst slack min 10.687
  place28144/A                          100.00  306.03 -206.03 (VIOLATED)
  wire31946/A                           100.00  185.63  -85.63 (VIOLATED)
  check_floorplan: all passed
