Top microarchitecture
=====================

The top of the engine routes host writes to the eight slices, merges their
descriptors and head updates toward the east edge, keeps the credit count
of the descriptor link, holds the top registers and synchronizes both
resets. It has no state of the submission queues. This chapter describes
how ``sqe_top`` is built, so that you can place it, constrain it and
extend it. The ports and registers themselves are given in the interface
chapter.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - instance
     - placed
     - contents
   * - ``sqe_ingress``
     - ``u_ingress``
     - west edge, spine, beside each slice
     - capture flops, window decode, one input stage for each slice
   * - ``sqe_dispatch_merge``
     - ``u_dispatch``
     - columns, halves, east edge
     - seven ``sqe_merge_stage`` instances of 189 bits and the credit counter
   * - ``sqe_head_merge``
     - ``u_head``
     - columns, halves, east edge
     - seven ``sqe_merge_stage`` instances of 21 bits
   * - ``sqe_ring_node``
     - ``u_ring_node``
     - south, near the ring pins
     - the top's node of the register ring (hop 0)
   * - ``sqe_top_regs``
     - ``u_regs``
     - near the ring node
     - the seven top registers
   * - ``sqe_reset_sync``
     - ``u_core_reset``, ``u_ring_reset``
     - synchronizer near its pin, copies beside their loads
     - reset synchronizer and reset fan-out
   * - ``sqe_slice``
     - ``u_slice0`` to ``u_slice7``
     - hardened partitions
     - one slice each, with no parameter override

A generic Yosys synthesis of the top with ``sqe_slice`` as a black box gives
about 13,200 cells, of which 7,600 are flip-flops. The dispatch merge holds
about 4,000 of those flops and the ingress about 2,800.

Host-write ingress
------------------

A beat moves through three flop stages before it reaches a slice. The west
pins arrive 722 ps into the cycle, so they go straight into capture flops.
``hw_ready`` comes from its own flop, which is 0 in reset and 1 otherwise,
and a second flop records its value at the capture edge, so the decode
stage knows whether the captured beat was taken.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - capture
     - ``hw_valid``, ``hw_addr[63:5]``, ``hw_data`` and ``hw_be`` are captured
   * - 1
     - decode
     - window match, lane sort, drop decision, one-hot slice select
   * - 2
     - slice input
     - the flops beside slice ``k`` drive its ``in_`` port

The decode stage matches both windows against the top registers, marks each
lane whole or partial, and decides whether the beat is delivered or dropped
by the rules of the interface chapter. It turns the slice number into a
one-hot select, so that nothing but the select lies between the decode
flops and the slice input flops. That path crosses the whole spine (about
630 um) and must be kept free of logic. ``in_addr`` is ``{slot, half}`` for a
write and ``{7'b0, local SQ}`` for a doorbell, and ``in_lanes`` carries the
whole-lane flags of the beat.

Clock gates
   The 270 data flops of the decode stage are gated by "beat taken", and
   the data flops of each slice input stage by that slice's select. Only the
   valid flops run on the free clock. A slice sees ``in_valid`` alone to
   know that its data flops were loaded, so the data may hold between beats.
   Every gate has ``scan_en`` on its test enable, and the reset forces its
   enable.

Drop counting
   The decode stage sends one pulse a dropped beat to ``DROP_COUNT``. A
   write to ``DROP_COUNT`` clears the count before the drop of the same
   cycle is added, so no drop is lost to a clear.

Merge trees
-----------

Both trees have the same shape. A column stage merges slices ``2c`` and
``2c+1``, a half stage merges columns 0-1 or 2-3, and the final stage at the
east edge drives the link. The top adds the slice number at the column
stage (bits 188:186 of the descriptor, bits 20:18 of the head word) as a
constant of each input, which synthesis folds into the flops.

Merge stage
   ``sqe_merge_stage`` has one skid entry for each input and one output
   register. A word goes straight to the output register when the output
   drains and the round-robin grant picks it, so an uncongested stage
   takes exactly one cycle. A word that loses or finds the output full
   parks in its input's skid entry. The ready toward each input is the
   inverted skid valid flop, so every ready is registered and no ready
   crosses more than one stage in a cycle. This gives each input two
   entries of storage, the skid and the shared output. An empty skid entry
   loads its input's data every cycle, so that its enable depends only on
   its own flop.

Round robin
   The input that did not win the last transfer wins a tie.

.. list-table::
   :header-rows: 1

   * - edge
     - descriptor path
   * - 7
     - slice output flops
   * - 8
     - column stage
   * - 9
     - half stage
   * - 10
     - final stage launches ``dl_valid``
   * - 11
     - the back end takes the descriptor

Credit link
   ``dl_credit`` is registered, and counts only while the link is up. The
   counter holds the credits in hand before the descriptor now on
   ``dl_valid`` is taken off, so a send is allowed when the count plus the
   returned credit, less the descriptor on the link, is at least one. This
   keeps the send decision to a few gates. ``dl_peer_up`` is registered before
   the send decision and the counter clear, because the pin arrives 444 ps
   into the cycle. The final stage may therefore load a descriptor at the
   edge where ``dl_peer_up`` is first low. ``dl_valid`` is the final stage's
   valid gated by the registered link flag, so that descriptor is not sent
   in the next cycle. It stays in the final stage, marked stale, because the
   back end may be up again one cycle later and grant only its free entries.
   A stale descriptor waits for a credit returned or held since the link
   came up, and is sent in the cycle after it finds one. The counter takes
   off the descriptor on ``dl_valid`` and reads 0 while the link is down. The
   credit flop looks at the pin itself, so a credit returned in the first
   cycle of the link still counts. ``LINK_STATUS`` reads the credits in hand
   and a registered copy of "link up".

Head link
   The final head stage takes ``hu_ready`` directly as its output ready.
   ``hu_ready`` arrives 611 ps into the cycle and reaches only the 21
   output-register enables and the skid valid flops of that stage.

Reset pipeline
--------------

Each reset pin goes through ``sqe_sync``, the two-flop synchronizer, and
then into nine kept flops: one for the top's own logic and one placed beside
each slice. The copies carry a keep attribute so that synthesis does not
merge them back into one flop. Each slice registers its copy once more at
its pins, so the slices act one cycle after the top. A pin that changes
close to an edge can be taken by the synchronizer one edge later, which
moves every row of the table below by one edge. In test mode a multiplexer
after each copy lets the pin drive the reset directly.

.. list-table::
   :header-rows: 1

   * - edge after the pin changes
     - flop
   * - 1
     - synchronizer stage 1
   * - 2
     - synchronizer stage 2
   * - 3
     - top copy and slice copies
   * - 4
     - every top flop with a synchronous reset, slice pin flops
   * - 5
     - every slice flop with a synchronous reset

``hw_ready`` and ``dl_up`` come from two separate flops that are 1 out of
reset, one at the west edge and one at the east edge. They are kept apart for
the same reason.

Ring node
---------

``sqe_ring_node`` is used at both levels. Its ring side handles every ring
word in one ring cycle, and carries an access for itself into the core
domain by a four-phase request and acknowledge handshake.

.. list-table::
   :header-rows: 1

   * - incoming word
     - node state
     - word sent on
   * - done set
     - any
     - unchanged, next ring cycle
   * - done clear, hop above 0
     - any
     - hop one lower, next ring cycle
   * - done clear, hop 0
     - idle, core up
     - held, then returned with done, error and data once acknowledged
   * - done clear, hop 0
     - idle, core in reset
     - done and error, data 0, next ring cycle
   * - done clear, hop 0
     - holding an access
     - dropped

A write returns its write data, and a read returns the read data of the
register. When the core enters reset while an access waits, the node
returns the word at once with done and error and data 0.

Crossing
   The held register number, write flag and write data sit in ring flops
   from the cycle the word is taken. The request rises one ring cycle later
   and crosses through ``sqe_sync``. The core side loads the held fields
   into its own flops in the cycle the synchronized request is first seen,
   pulses ``reg_valid`` and waits for ``reg_done``. It then loads
   ``reg_error`` and ``reg_rdata`` into core flops and raises the
   acknowledge, which crosses back through ``sqe_sync``. The ring side
   forms the returned word from those flops in the cycle the synchronized
   acknowledge is seen, and drops the request. The core drops the
   acknowledge once the request has fallen. A new request waits until the
   synchronized acknowledge is low. Every data path between the domains is
   therefore selected or enabled by a synchronized control signal.

Core reset
   The core's reset level crosses into the ring domain through a third
   ``sqe_sync``. Its flops start at 1 after a ring reset, so that a word
   in the first ring cycle after the ring reset is taken. If the core is
   in fact in reset, the flag falls two ring cycles later and the access is
   returned with the error flag.

Ring reset
   A ring reset drops the word in progress and the request. The core side
   then finishes the register access it has started but raises no
   acknowledge for it, and goes back to idle. A later request is thus never
   answered with the result of the lost one. This relies on the request
   staying low for at least one core cycle, and on a raised acknowledge
   falling before the ring side leaves reset. Both hold because a ring
   reset lasts at least one ring cycle and the core sees the request fall
   within three core cycles. ``ring_clk`` runs at up to 100 MHz, which
   keeps a ring cycle at nine core cycles or more in ``func``.

Top registers
   ``sqe_top_regs`` answers every access in the cycle of ``reg_valid``. An
   address above 06h is an error, as is a write to ``LINK_STATUS``.

Test ports
----------

Slice ``k`` gets ``scan_en``, ``test_mode`` and ``{scan_in[7], scan_in[k mod
7]}`` as its chain inputs (bit 1 is its ``ring_clk`` chain). ``scan_out`` is
0 in the RTL and the slices' chain outputs are left open. The flow stitches
the chains after synthesis.

Open points
-----------

- ``hw_addr[4:0]`` is never read. ``dl_data[191:189]``, ``hu_data[31:21]``
  and ``scan_out`` (until the chains are stitched) are constant. The
  structure check needs entries for them.
- The interface chapter does not say what a write returns in the data
  field. This node returns the write data.
- A ring word for a node that already holds an access is dropped. The ring
  master's one-access rule prevents it, and the interface chapter could
  say so.
