Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later
against the same plan. The protocol models added five cases of their own.
Each row gives the failing case, its severity, what changed and the test or
run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With one written bit per 32-byte half, a doorbell that overtakes an
       entry written one lane a beat lets the fetch read the slot after the
       first lane of each half, and the later lanes are dropped. The command
       runs with an old SLBA, NLB or PRP1.
     - serious
     - Eight lane-written bits per slot. The fetch needs all eight, the
       walker waits for the qwords that it reads, and only writes to
       written in-flight qwords are dropped.
     - bench ``overtake``; message model
   * - DR-2
     - With writes always winning a bank and an entry read needing both,
       a sustained write stream into one slice leaves no cycle with both
       banks free, and the fetch starves.
     - serious
     - Two-entry write queue per bank. A read takes its banks when both
       queues have room and the displaced writes land on later free cycles.
     - bench ``write_stream``; pipeline model (fetch held back at most
       three cycles)
   * - DR-3
     - Free contexts were checked at the pick but allocated two edges later,
       so back-to-back picks could all claim the last free context and an
       entry was lost with its slot left in flight.
     - serious
     - The context is reserved at the pick and its number travels with the
       read.
     - bench ``contexts``; pipeline model
   * - DR-4
     - Lists that NVMe allows (qword aligned) were rejected.
     - moderate
     - Qword alignment accepted. A list must lie in the window of the slice
       that owns the SQ, a host rule with an error descriptor as its
       outcome.
     - bench ``lists``
   * - DR-5
     - Gated flops whose clock-gate enables stay low in reset never take
       their synchronous reset, so a context can come up valid.
     - serious
     - Reset forces every clock gate's enable.
     - own four-state reset run; bench ``core_reset``
   * - DR-6
     - A credit counter reset to the queue depth overflows the back end
       after an engine reset, and one reset to zero loses credits returned
       during the reset.
     - serious
     - ``dl_up`` and ``dl_peer_up``. Credits count from zero each time the
       link comes up, and pulses while it is down are ignored.
     - bench ``core_reset``, ``backend_reset``
   * - DR-7
     - Configuration kept in the ring domain and passed by a toggle is
       corrupted by a ring reset alone.
     - serious
     - Configuration lives in the core domain. The ring node carries each
       access by request and acknowledge, and an access to a core in reset
       returns the error flag.
     - bench ``ring_reset``, ``core_reset``
   * - DR-8
     - A context whose walk is stalled is never reclaimed, so a disabled
       queue keeps its slot in flight, and commands sharing a list page
       hang.
     - serious
     - Disable aborts the queue's contexts, clears its slots and reads
       idle. Base and size writes are refused until idle. A list that
       overlaps a live command ends the later command with an error
       descriptor.
     - bench ``disable``, ``stalls``, ``lists``
   * - DR-9
     - Macro clock pins on shared register-tree leaves break the 60 ps clock
       transition.
     - moderate
     - Each macro clock pin gets its own buffer in the channel, balanced as
       a leaf.
     - slice clock tree, sign-off electrical check at SS
   * - DR-10
     - Trunks classed by their loads miss the top's nets to the slice clock
       pins, and a slice clock pin on M5 forces the top below M6.
     - moderate
     - Nets classed by tree level. The slice ``core_clk`` pin is on M6.
     - clock-trunk layer report at both levels
   * - DR-11
     - Fresh hold at SS is wrong, because the capture clock takes the late
       aging derate in a hold check.
     - moderate
     - Aging applies to every late cell delay at SS, so SS hold is checked
       aged and FF hold fresh.
     - sign-off hold at SS and FF at both levels, flat timing
   * - DR-12
     - Feeding the slice's IR analysis from every M6 pin counts the drop
       along its straps nowhere.
     - moderate
     - The slice is fed only at the top's via-stack positions.
     - slice and top IR runs

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A five-page command with its list at page offset FF0h: the qword at
       FF8h is the pointer to the next list page, which the plan did not
       mention.
     - serious
     - The walker follows the pointer at the last qword of a list page when
       more than one entry remains, and repeats the window and overlap
       checks there.
     - bench ``lists``
   * - R2-2
     - List qwords left marked as written after a disable or a rejection
       make a later command drop its new list and walk old addresses.
     - serious
     - A command that ends in any way walks and clears its whole list, less
       the qwords that another live command holds, before its last
       descriptor. Release 1.1 cleared only the page that the command held
       when it ended, which release 1.2 repairs.
     - bench ``disable``, and ``list_end`` (fails on release 1.1)
   * - R2-3
     - Chains stitched by location alone mix ``core_clk`` and ``ring_clk``
       flops, and the hops between them are never timed.
     - serious
     - Chains are stitched by clock first: one core and one ring chain a
       slice, joined at the top into seven core chains and one ring chain.
     - scan stitch in the flow, floorplan and scan check in CI, own scan
       shift simulation
   * - R2-4
     - After an engine reset the back end grants credits for its whole
       depth although entries are still occupied.
     - serious
     - The back end grants one credit per free entry when the link comes
       up, as the interface chapter states.
     - bench ``core_reset``
   * - R2-5
     - A command whose list is not written again after its release stalls
       for good.
     - moderate
     - The interface chapter states that every list must be written again
       for each command, and a disable recovers the queue.
     - bench ``stalls``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M-1
     - A list page written for a command that was never fetched keeps its
       marks across a disable, and a later command reads the old list.
     - moderate
     - Host rule: before a disable, the fetch pointer must equal the tail.
     - message model with the host rule
   * - M-2
     - A lane written twice before its doorbell: the doorbell can overtake
       the second write.
     - minor
     - The interface chapter states that either value can be used and the
       unused write is dropped and counted.
     - message model
   * - M-3
     - Writes and doorbells still on their way across a disable mark a slot
       of the re-enabled queue.
     - moderate
     - Host rule: read ``SQ_STATE`` until the tail and fetch pointer show
       that everything rung has arrived.
     - message model with the host rule
   * - M-4
     - A head update still in the merge tree across a disable and enable
       moves the new queue's head.
     - moderate
     - Host rule: enable again only after every head update has been taken.
     - message model with the host rule
   * - M-5
     - A list read while a second write of one of its qwords is queued.
     - minor
     - Covered by the write-once host rule (M-2).
     - pipeline model

Release 1.2 review
------------------

The plan of the release 1.2 ECO (status codes in error and abort
descriptors) was reviewed against the requirements, the plan with its ECO
section and the released specification and RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - With SC in ``addr[7:0]``, a command with opcode 06h needs
       ``addr[0]`` set, but the frozen slice ties ``desc_data[1:0]`` to 0
       and the top's frozen database has never timed those arcs.
     - serious
     - SC in ``addr[9:2]`` and SCT in ``addr[12:10]``, whose output flops
       and top arcs exist and are timed.
     - bench ``errors``, ``lists``, ``disable`` and ``core_reset`` of
       ``sqe_slice`` and ``sqe_top`` on the patched RTL and the release 1.2
       netlists; ``sqe_top`` hold at FF on ``desc_data``
   * - E-2
     - Opcode 02h with FUSE 01b and ``PRP1[1:0]`` = 01b, and the same
       command with ``SLBA[63:48]`` = 0001h, both reach allocation as one
       registered bad-command flag, so one gets the wrong code. The same
       holds for a misaligned in-window next-page pointer against an
       aligned one outside the window.
     - serious
     - The parser registers an encoded cause beside the bad-command flag,
       the walker keeps an alignment bit per context and in its claim
       stage, and each context keeps a 2-bit cause (15 flops at
       ``CONTEXTS`` = 4).
     - bench ``errors`` (21 commands with pairs of causes) and ``lists``
       (pointer faults after sent segments); model tests of the priority
   * - E-3
     - The ECO's cones come from synthesis with plain flops, while the
       release flow swaps and stitches scan after placement, so the new
       flops would sit outside every chain.
     - moderate
     - Release 1.2 is laid out again from its RTL, so the release flow
       swaps the new flops for scan flops and stitches them like every
       other flop. The ECO's edit stage, which is no longer part of the
       build, made them scan flops on a frozen register's clock leaf.
     - own scan shift simulation on the release 1.2 finals
   * - E-4
     - A Flush (opcode 00h) would be reported as Invalid Command Opcode, and
       the firmware would post that for a command that must complete.
     - moderate
     - The opcode check carries SC 00h, and the back end decides by the
       descriptor's opcode field.
     - bench ``errors`` and ``contexts`` (Flush and unsupported opcodes)
   * - E-5
     - A queue disable in the cycle after the walker selects a context for
       its next-page claim sees the list idle and sends the abort, and the
       claim then holds the page for the ended context until it is
       allocated again.
     - moderate
     - Reproduced on release 1.1 by the case ``claim_race`` (a listed miss
       of release 1.1 in ``tb/pending``). In release 1.2 the list stays busy
       while a next-page claim is pending, so the abort waits for the claim,
       and an aborted context clears the page that it claims.
     - bench ``claim_race`` on the frozen RTL (``make release-1.1-race``,
       fails) and on the patched RTL (an extra bench run of ``sqe_top``)
