Release 1.2: status codes by ECO
================================

Release 1.2 carries the NVMe status code in error and abort descriptors and
ends the race between a queue disable and a next-page claim. The change is
an ECO on the finished slice of release 1.1 (the ECO chapter). This record
covers the runs of 2026-12-25. Release 1.2 is not signed off yet: no ECO
database, sign-off run or own check on the ECO finals exists yet, for the
reason given under The edit.

The change on the RTL
---------------------

The patched RTL passes every bench run at both levels, and the mutants and
coverage checks, in the ECO's sign-off configurations (runs with
``--only``, each in a folder of its own):

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``sqe_top_eco --only lock,design,bench``
     - PASS, 16 of 16 bench items (12 runs and the four extra runs, among
       them ``claim_race``), 104 s
   * - ``sqe_slice_eco --only lock,design,bench``
     - PASS
   * - ``sqe_top_eco --only coverage,mutants``
     - PASS: lines 99.5%, branches 98.8%; mutants 30 of 30 and 19 of 20 in
       control. The survivor is release 1.1's mutant 104 (``bank_read``
       stuck at 0 in a write pin of slice 3's lane 3), as at release 1.1
   * - ``sqe_slice_eco --only coverage,mutants``
     - PASS

``make release-1.1-race`` runs the case ``claim_race`` on the frozen RTL
and bench, and it fails there, as ``tb/pending`` lists:

.. code-block:: text

   cycle 15973: race 19 lead 35 delay 9
   ERROR cycle 16564: ring access 101000000000: read 00000003, expected 00000000 under mask 0000ffff
   ERROR cycle 16727: descriptor 0 of command 013a: got 00700001013a...0000000000000000 expected 001fff01013a...ec7fe8c73a057000
   BENCH FAIL: waited for 200 descriptors and 60 head updates, have 197 and 60

The register read is ``LANE_DROP_COUNT``: the page that the ended context
still holds drops the host's second write of the pointer's page, and the
next command whose list starts there ends with an error descriptor. The
case sweeps the disable over 40 rounds, since the walker looks for an
unwritten qword every second cycle. A pass alone therefore does not prove
that the race was met. A probe outside the bench showed the disable acting
in the claim's cycle in rounds 19 and 21 on the patched RTL.

Cone difference
---------------

``make eco-cones`` synthesizes the patched slice with the release scripts
(48,005 cells, 15 flops more than release 1.1's 47,261 and 6,884) and
compares the two netlists:

.. code-block:: text

   changed endpoints   24
   new flops           15
   new logic cells     1603
   cone difference     1618 cells, 15 of them flops
   nets reused         785

The 24 endpoints are the inputs of the 15 new flops, of the four contexts'
``held_q`` and of descriptor bits 2, 3, 5, 6 and 9. Of the 1,603 logic
cells, about 1,260 are the fan-in of ``held_q``, whose next state goes
through the claim's overlap check, and about 190 are the send arbiter and
address multiplexer in front of the descriptor bits. Compared over every
endpoint, the two netlists differ in structure at 4,233 endpoints, since
synthesis maps the whole slice anew, so the list of changed registers is
what keeps the ECO to the change.

The edit
--------

The edit stage (eco-slice-apply) created the 1,603 cells and the 15 scan
flops, stitched the flops into chain 0 (now 6,802 flops long), moved the 9
changed register inputs to their new cones and swept 54 dead gates,
among them 11 HB4 hold cells of the old ``held_q`` and descriptor paths.
Legalization moved no frozen cell (new cells at most 12.3 um from their
first place, HPWL up 1%). It then routes the 2,429 nets that gained or lost
a pin, with 311 trunks held.

The first run of the stage did not converge. In a trial of the same edit
the first route pass reached half of the slice with 2,042 violations after
11 minutes, and the stage itself was still routing after three hours. A
second trial of the route alone, with the router's own schedule on the
edited database, counted 6,811 violations a third of the way through its
first pass. Two causes were found, the second of them later.

The new cells' supply pins had no net while the route ran:

.. code-block:: text

   1603 eco cells, 3206 power pins without a net

The release flow's repair passes tie their few new cells to the supplies
only after routing. The stage now runs ``global_connect`` before it routes.
This was not what held the route up. The stage, started again with the
tie, was still in its first pass after 2.5 hours with a single worker
busy in its repair search (``FlexDR::searchRepair``,
``FlexGCWorker::checkMetalEndOfLine``), and the router's own schedule on
the tied database counted the same 6,811 violations at the same point
(19,653 at nine tenths of its first pass, where it was stopped).

The new cells stand where fillers stood, under M1 and M2 wires of nets that
the edit did not touch, which were legal over the fillers. An incremental
route keeps those wires and cannot repair the shorts with the new pins. On
the edited database 1,142 such nets cross a new cell on M1 or M2 (the same
count from a Python reading of the wires and from the stage's Tcl
procedure). The stage now routes them again too. In its run started at the end of the
session the list of nets to route (``apply/rerouted.txt``) has 4,264 nets,
more than the 2,429 changed nets and the 1,142 counted on the earlier
database together, which is not yet explained. That run had not finished its
first route pass when the session ended, so no figure of its route exists.

Most of the 2,429 changed nets belong to the copy of the claim's overlap
check in the ``held_q`` cones, about 1,260 of the 1,603 cells. The frozen
next state of ``held_q`` is already in the database, and the change only
clears it when the claiming context is no longer live. Taking the frozen
input of ``held_q`` as a leaf of the new cone would keep the ECO to about
360 cells. ``scripts/eco_cones`` matches nets by structure alone and cannot
find that, so it is the next change to try if the route stays slow.

The build from an empty folder
------------------------------

``make signoff`` was started from an empty build folder on the release 1.1
commit, at the session's start, beside the ECO work and below its
priority. Every stage that it finished so far wrote a file byte for byte
equal to release 1.1's (the same SHA-256), so synthesis, both placements
and both trees are reproduced exactly at the pinned thread counts, and the
top's route gives the same layout:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - output equal to release 1.1's
   * - synthesis of both levels
     - about 3
     - yes (both netlists)
   * - slice floorplan, grid, placement
     - 22.5
     - yes (``floorplan.odb``, ``placed.odb``)
   * - slice tree and shift-mode hold
     - 18.4
     - yes (``cts_func.odb``, ``cts.odb``)
   * - slice tree views
     - 2.3
     - yes (``sqe_slice_SS.lib``)
   * - top floorplan, grid, placement
     - 27.6
     - yes (``placed.odb``)
   * - top tree and shift-mode hold
     - 39.2
     - yes (``cts_func.odb``, ``cts.odb``)
   * - top route, with its trunk rounds
     - 212.6
     - the same DEF; the database's bytes differ
   * - slice route
     - stopped after 138.8
     - n/a

The top's route took 212.6 minutes. Its databases (``global.odb``,
``routed.odb``) are not byte for byte release 1.1's, but the DEF written
from each is (``odb.write_def`` of both builds, compared with ``cmp``), and
the route reports the same 582,327 um of wire and 402,052 vias. The layout is
therefore the same, and the bytes differ only in what the database keeps
beside it, which was not looked into further.

The slice's route did not finish. After 138.8 minutes the kernel stopped
it for lack of memory (exit -9, ``Out of memory: Killed process ...
(openroad.bin) ... anon-rss:14134660kB``), while it ran beside the top's
route, the ECO's edit stage, a trial route of the ECO and a CI run. That is
a fault of the session's load, not of the stage, which needs about 14 GB.
The top's route went on. The build folder is kept, so the next ``make
signoff`` there resumes at the first stage without a stamp, the slice's
route, and it should run with nothing else that large beside it.
