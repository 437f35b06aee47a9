# kaslo-sqe: NVMe CMB submission-queue engine

The engine takes NVMe submission-queue entries and PRP lists that the host
writes into the controller memory buffer, walks the lists, cuts every
transfer into 4 KB segments and dispatches segment descriptors, out of order
across commands, to the back-end command queues of an automotive SSD
controller. It is `sqe_top` with eight hardened `sqe_slice` partitions
(`u_slice0` to `u_slice7`), each with eight `fakeram_256x64` CMB macros, on
ASAP7 at 900 MHz at SS with a 5% aging derate on top of 5% OCV.

![top floorplan](runs/sqe_top-floorplan-1.1.png)

The routed top of release 1.1 (top-eco-6) from its GDS, with the slices and their macros outlined
and the supply mesh and fill left out: eight slices in two rows, the spine between them. The slice
(slice-eco-9) is in `runs/sqe_slice-floorplan-1.1.png`.

**Status: release 1.2 is not signed off. Release 1.1, commit da02d3e, is signed off at
both levels.** Release 1.2 (this branch) adds NVMe status codes to error and abort
descriptors, repairs four faults of release 1.1, and keeps the list of an aborted command
that lands after the abort from being read by a later command (owed qwords). Its
specification, RTL patches and bench pass the landing checks (`make test`, see below). It is
laid out again from its RTL by `make signoff`. The last finished slice (slice-eco-13, flow of
commit 09eb9a8) failed its sign-off run: a fault of the flow's scan reorder, from the tree stage
on, made `u_ring_node.reg_addr[0]` capture the wrong register (`equiv` and `crossings`), setup
missed by 28.9 ps on 3 endpoints and 8 pins were over the 100 ps transition limit. The reorder
is mended (commit 0eb0725) and the build runs again from global placement: both levels are
placed and their trees built with the mended reorder, and the slice's route (slice-route-14)
finished without violations (175.1 minutes); its ECO, the top's route and everything after
them are not run. Release 1.2 has no sign-off figure. The figures under Targets are release 1.1's.

## Release 1.2, in progress

Release 1.2 is release 1.1's frozen RTL (`rtl/`, `tb/`, unchanged) with three patch sets that
`make sources` applies to a copy in `build/src` (`doc/eco.rst`). Synthesis, the design files
and both sign-off configurations (`signoff/sqe_slice.toml`, `signoff/sqe_top.toml`) read
that copy, so `make signoff` builds and judges release 1.2. Record: `runs/release-1.2.rst`.

- `eco/status_codes/`: the status code in `addr[9:2]` and SCT in `addr[12:10]` of error and
  abort descriptors (interface chapter, section "Status codes"), 15 flops in each slice.
- `eco/repairs/`: four repairs, each with a case that fails without it (`make
  repairs-before`, in `make test`):
  - a command that ends early (rejected or aborted) walks the rest of its list and clears
    every page of it that the walk reaches before its last descriptor (case `list_end`, in
    `disable`);
  - a queue disable no longer races a next-page claim (case `claim_race`; `make
    release-1.1-race` fails on release 1.1, listed in `tb/pending`);
  - a descriptor loaded as `dl_peer_up` falls is held and sent on a credit granted after
    link-up (case `link_blip`, in `backend_reset`);
  - a doorbell beat with a partial lane is dropped and counted (case `doorbell_lanes`, in
    `errors`).
- `eco/late_lists/`: owed qwords and late pointers. An aborted walk never waits for a qword,
  since a disable must not wait for a list, and a doorbell can overtake its list by any time,
  so the rest of an aborted list can land later. Each qword of the window now has an owed
  bit: an aborted command's page release makes its unlanded qwords owed, and a write to an
  owed qword is stored but neither marked nor counted, whichever command holds it. Where the
  walk ends at a next-page pointer that has not landed, a record for that page end (four in
  a slice) takes the pointer when it lands and makes the page that it names owed in one
  cycle, following further pointers (interface chapter, sections "PRP lists", "Where
  requests meet", "Host rules" and "Slice registers"; slice chapter, section "Owed qwords and
  late pointers"). Cases `late_list`, `late_list_order`, `late_list_page_end`,
  `late_list_many`, `late_list_ahead` (the first three also at twelve contexts) and
  scenarios in `disable`. `make late-lists-before` runs `late_list` and `disable` on the RTL
  without this patch, and `make sweepers-before` runs the four newer cases on the earlier
  form of the patch with list sweepers (`eco/sweepers/rtl.patch`, outside the build); each
  must fail there, and does (both in `make test`). Weaknesses found by reasoning (a later
  list page written before its pointer lands, and the rest) are listed in `tb/pending`
  (`late_list_limits`).
- Landing checks on commit caf4193 (CI, clean clone, empty HOME, 43.5 minutes beside the two
  routes of the release build; 25.4 minutes alone on e0d235b): model tests, both levels' lock,
  design, bench, coverage (slice 98.3% of lines and 98.1% of branches, top 99.0% and 98.7%)
  and mutants pass; `repairs-before`, `late-lists-before`, `sweepers-before` (each of the six
  cases fails on the sweeper RTL), `bench-12` (the twelve-context runs whose results depend on
  the count), the flow check with the new starting-utilization test, and the top's early
  check pass.
- Mutants at caf4193: slice 30 of 30 and 20 of 20 in control; top 29 of 30 and 19 of 20, the
  survivors being the two known ones (3, the reset of `next_page_aligned_q`, which no test can
  show, and 106, `bank_read`, see "What is closed and what is open"). The three survivors that
  the owed-qword RTL first left (slice 114, top 24 and 29) are caught by scenarios added to
  `disable`: late pointers landing out of page order, four late pointers in slice 1 with large
  entry counts, and owed qwords in slice 1's first clock group.
- The list sweepers, the first form of this patch, took late writes only inside a window of
  two halves that moved in list order, only while a sweeper was free and never on a live
  command's page; the newer cases show four ways in which the rest was marked and read by
  the next command (runs record, section "Owed qwords").
- Size: the slice synthesizes to 71,281 cells and 8,361.1 um2 (with the sweepers 54,751
  and 6,586.2 um2; without a late-list mend 48,068 and 5,869.5 um2). The 2,048 owed bits
  and their update logic cost about 2,490 um2, about ten cells a qword. A first form, with
  the aborted page released through the release engine, synthesized to 8,459.4 um2.
- Floorplan: the slice is sized at the specification's 54% of its synthesized area, rounded
  down to the 2.16 um step, and the floorplan check tests that starting utilization (bad
  case `floorplan_start_utilization`). With the owed bits that is 159.84 um square, 25,549
  um2 at 54.7%, **over the die-area goal of 22,862 um2** (which holds about 7,080 um2 of
  cells at 54%); the top's outline follows from the slice (two rows of four with the 40 um
  spine) and is over its goal of 234,500 um2 as well (see "Die area" below).
- Flow changes for the misses of the layout of release 1.2 without the late-list patch
  (commit f5f176f, not yet judged on a finished layout): port buffers are moved to their
  pins after global placement (the slice's `desc_data[47]` at 106.2 ps at SS had its buffer
  95 um from the pin); the ECO's trim pass now runs after the shift pass (the shift pass's
  hold buffer `hold33012` cost the top's `hw_data[57]` capture 22.6 ps of setup where
  sign-off read 68 ps of hold margin); the top's clock trunk starts each side's run from its
  own buffer and repeats every 64 um (62.1 and 61.8 ps at SS before, limit 60).
- That layout (commit 852a4c8) ran to the end: the slice's sign-off run failed on one output
  transition, the top's on setup (-22.6 ps at SS on 45 ingress endpoints), and the own
  checks on the top's trunk slews, flat timing (-47.7 ps, the same ingress paths) and the
  clock-trunk layers (runs record, sections "The layout of release 1.2"). It is superseded.
- The clock-trunk layer report (hand-over rule: below the trunk layers only the vias of a
  stack at a pin) still fails on the flow's trunks, 6,438 shapes outside M5-M6 in the
  previous slice final and 6,208 outside M6-M7 at the top; three attempts at a mend missed
  or did not finish (`tb/pending`, `clock_trunk_layers`; `flow/trunk_stacks/` holds the
  third, outside the build).
- The functional ECO that first carried release 1.2 on release 1.1's finished slice is set
  aside; its files stay in the tree outside the build and CI, and run as they stand at commit
  c27414d (`doc/eco.rst`, section "Functional ECO").
- The layout of the owed-qword RTL (runs record, section "The layout of the owed-qword RTL"):
  the slice meets setup after its tree's repair (16,122 um2, 63%) and the top after placement
  (210,181 um2, 81%). Both routes finished without violations (top-route-12, 79.0 minutes;
  slice-route-13, 154.8 minutes, 35.5 GB peak). On the slice's extracted route setup read
  -40.7 ps and hold -56.7 ps; after its ECO's func pass and reroute, and the trunk and shift
  passes, setup read -56.4 ps on 566 endpoints, and the trim pass's `repair_timing` stopped on
  RSZ-0074.
- The trim pass now repairs setup in place (commit 09eb9a8; floorplan chapter, ECO section):
  cells of the paths under its margin take SLVT in their own footprint (no wire changes),
  the slowest stages are sized up, and launch registers with room are clocked one leaf buffer
  earlier. On slice-eco-13 it took setup from -56.4 ps to -7.0 ps before its reroute; after
  it the finish read -28.95 ps on 3 endpoints (bank 1's `offer_pointer_low_q[10]` and
  `offer_pointer_ok_q`, whose resized cells' new routes cost about 24 ps, and a group clock
  gate's enable at -3.7 ps), and 8 pins came out over 100 ps (worst 107 ps at SS). A touch
  pass after the trim (commit d5957de) repeats the in-place steps on the trim's extraction;
  in a session on those finals its swaps took the two worst to -21.1 and -6.7 ps. The same
  run failed port skew (41 of 705 `core_clk` port registers more than 55.55 ps from the mean
  at SS, worst `u_segmenter.desc_data[60]` at 59.0 ps). All three are open (runs record,
  section "The trim pass's in-place setup repair").
- The sign-off runs' `record` check compares with the figures recorded on release 1.1's
  finals (`runs/signoff.csv`), which the owed-qword slice changes (71,281 cells against
  47,261, die area and wire length); the figures are recorded again once release 1.2 passes.
- Scan reorder fault, found by the slice's sign-off run on slice-eco-13 (`equiv`: 1 of 9,160
  registers' next states differ, `u_ring_node.reg_addr[0]`; `crossings`: an unlisted crossing
  from `ring_out_data[24]`): the tree stage's reorder of the scan chains by clock leaf
  relinked the chain's end through a placement buffer that also fed the register interface's
  address capture. The end is now relinked only through a buffer path that serves the chain
  alone, and the reorder stops its stage if any functional input reaches another source than
  before; the previous relink fails that check on the slice's tree database (runs record,
  section "Scan reorder fault"). Both levels are laid out again from global placement with
  it; the slice-eco-13 finals and the top's ECO on them are superseded.
- Die area: both levels miss their goals with the owed-qword slice at 54% (slice 25,549
  um2 against 22,862; top 258,711 um2 against 234,500), listed in `tb/pending`
  (`sqe_slice:goals:die_area_um2`, `sqe_top:goals:die_area_um2`).
- Not run on the current RTL and flow: the layout to its finals, the sign-off runs, the own
  checks, the release runs with the lock and the hand-off.

## Release 1.1

The RTL is frozen at commit cebfc31; the flow, constraints and RTL of the release commit
are those of commit 281f8a8 (the later commits change only records and this file). The
finals came from one `make signoff` in a clean checkout of commit 281f8a8, which ended
"signoff: every part passed" (runs slice-eco-9 and top-eco-6, record
`runs/closure-5.rst`); the release runs judged those finals from a clean checkout of
commit da02d3e (record `runs/release-1.1.rst`). Release 1.0 (commit 9b2c221,
`runs/release-1.0.rst`) had the clock-trunk layer report open.

- Slice release run: **SIGNOFF PASS sqe_slice: 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults**. Setup +7.9 ps, hold +12.0 ps, 96.1 ps worst data
  transition, clock pins 36.7 ps at TT, IR 0.32%/0.37%, DRC 0 on 45 windows (and on two
  more draws, `--seed 2` and `--seed 3`), mutants 30 of 30 and 20 of 20.
- Top release run: **SIGNOFF PASS sqe_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults**. Setup +16.5 ps, hold +12.1 ps, 97.8 ps worst data
  transition, clock pins 49.7 ps at TT, IR 1.12%/1.11%, DRC 0 on 436 windows (and on
  two more draws, `--seed 2` and `--seed 3`), levels PASS, die 217,035 um2, mutants 30 of 30 and 19 of 20.
- Own checks on the same finals (`make signoff-own`, record `runs/closure-5.rst`):
  `signoff-own: pass`: the clock report at SS (56.3 ps slice, 54.9 ps top, 60 ps
  allowed), the clock-trunk layer report as it then stood (0 shapes off M5-M6 in the slice
  and off M6-M7 at the top, with hops of up to 2 um between pins allowed), flat timing in
  both modes at SS and FF (+8.0 ps setup, +12.0 ps hold, every loaded net annotated), scan
  shift through all 2 and 8 chains, four-state reset and the SLVT share; every bad input
  fails as it must.
- Faults found after the release, repaired in release 1.2: list marks left by ended
  commands, the disable and next-page claim race, a send on a stale credit after a
  one-cycle back-end reset, and doorbell beats with a partial lane taken as doorbells.

## Targets

Figures of the release runs of release 1.1 and of the own checks of `make signoff` on
the same finals (commit 281f8a8 for the flow, runs slice-eco-9 and top-eco-6); records
in `runs/release-1.1.rst` and `runs/closure-5.rst`.

| target | bound | measured | run |
|---|---|---|---|
| core clock, setup at SS with aging and OCV | 1.111 ns, WNS >= 0 | slice +7.9 ps (`offer_slot_q[1]` into `u_tracker.g_group[10].g_slot[5].lane_q[4]`); top +16.5 ps (`hw_data[53]` into `u_ingress.capture_data[53]`) | release runs |
| hold at SS, TT and FF, both modes | >= 0 | slice +12.0 ps; top +12.1 ps (both at FF) | release runs |
| clock uncertainty | 33 ps setup, 8 ps hold | in every SDC, `sdc` check passes at both levels | release runs |
| data transition | 100 ps | 0 pins over at both levels (slice 96.1 ps, top 97.8 ps worst at SS) | release runs |
| clock transition at SS | 60 ps | slice 56.3 ps, top 54.9 ps worst; 0 nets over | own clock report (`make signoff-own`) |
| clock skew at ports, insertion | ports near the mean arrival | `clocks` check passes at both levels (slice port registers within 32.5 ps of the mean, top within 46.6 ps, 55.6 ps allowed) | release runs |
| port buffers | every port buffered | pass at both levels (`electrical`) | release runs |
| static IR drop | 0.5% slice, 1.5% top | slice 0.32% VDD, 0.37% VSS; top 1.12% VDD, 1.11% VSS with the slices' power | release runs |
| DRC | no violation on the drawn windows | 0 at both levels: slice 45 of 225 windows in each of three draws (the release run's, `--seed 2`, `--seed 3`); top 436 of 2,178 windows in each of three draws (the release run's, `--seed 2`, `--seed 3`) | release runs, `--seed` runs |
| outline | slice at most 20,944 um2, top at most 217,100 um2 | slice 20,943.9 um2 (144.72 um square), top 217,035 um2 | release runs (`goals`) |
| SLVT share | at most 35% of cells | slice 8.2%, top 5.8% | own script `slvt_share` on the final netlists |
| scan chains | every flop in a chain, chains shift intact | slice: 2 chains, 6,884 flops; top: 8 chains through the slices, 62,665 flops; all shift intact | own script `scan_shift_sim` |
| four-state reset | no unknown control output after reset | 0 unknown samples of 4,068 | own script `four_state_reset` |
| flat timing across the hierarchy | WNS >= 0, both modes, SS and FF; every loaded net annotated | setup +8.0 ps (func, SS), hold +12.0 ps (FF); 0 loaded nets without parasitics, 2,806 unloaded outputs counted apart | own script `flat_timing` |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no segment below outside via stacks | 0 shapes at both levels | own script `clock_trunk_report` (`make trunk-report`) |
| doorbell to first descriptor | at most 11 cycles | 11 | bench `workload` |
| ingress acceptance | 1000 per 1000 cycles | 1000 | bench `workload` |
| descriptor link use | at least 990 per 1000 cycles | 1000 | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 100% and 95% | release runs |
| coverage | 90% of lines and branches | slice 99.3% lines, 98.4% branches; top 99.4% lines, 98.8% branches | release runs |
| size | estimate 27,000 cells a slice, 16,000 for the top, 232,000 in all | 47,261 a slice at `CONTEXTS = 4`, 25,287 for the top, 403,375 in all with 64 macros | `scripts/cells_by_unit`, design plan section "Size by unit" |
| sign-off | SIGNOFF PASS at both levels | slice PASS, top PASS, in the whole runs of `make signoff` and in the release runs | `runs/closure-5.rst`, `runs/release-1.1.rst` |

The requirements estimated 27,000 cells a slice and 16,000 for the top,
232,000 in all. Synthesis of the frozen RTL gives 47,261 cells a slice at
`CONTEXTS = 4`, its lowest value (1.75 times the estimate), and 25,287 for
the top (1.58 times), so the engine holds 8 x 47,261 + 25,287 = 403,375
cells with 64 `fakeram_256x64` macros. Nothing was padded or cut. The
design plan, section "Size by unit", gives the cells by unit, generated by
`scripts/cells_by_unit` from the synthesized netlists. The slot tracker
holds about half of the slice, and the merge trees and the ingress hold
94% of the top.

## What is closed and what is open

This section describes release 1.1; release 1.2's state is in its own section above.

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the reference model, the two Murphi models, the full RTL at
size with `CONTEXTS = 4` (48,281 cells at 4, 57,715 at 8 and 66,995 at 12
on the RTL of the first count), the self-checking bench (12 runs, all
passing, a twelve-context build of three of them and the case `list_reuse`) with mutants and
coverage in CI at both levels, the constraints for both modes with the
automotive derivation, both levels routed, streamed to GDS and passing
every check of the sign-off command in their release runs, the own checks
(flat timing, the clock report at SS, the clock-trunk layer report, scan
shift, four-state reset, SLVT share), and the hand-off views of `make
handoff` with `doc/integration.rst`.

RTL freeze: the RTL is frozen at commit cebfc31. The routed runs called
for no RTL change; a later change needs a reason from a report, a review
finding or a failing test, named in its commit (`doc/verification.rst`,
section "RTL freeze").

The clock-trunk layers, open at release 1.0, closed at release 1.1 under the report's
rule of the time, which allowed hops of up to 2 um between pins (see Release 1.2 for the
rule now). They closed with the ECO's trunk pass: after the func pass it takes the signal wires out of the corridors of
the trunks that the func pass stepped off their layers, routes those
trunks alone on their layers and routes the displaced nets again (slice: 4
trunks, 563 nets; top: 3 trunks, 157 nets; no router violation), and the
trim pass repairs the setup that a moved trunk costs (`runs/closure-4.rst`,
`runs/closure-5.rst`).

Open, with no failing check:

- Mutant survivor: top mutant 104 (control; 106 on the release 1.2 RTL), `bank_read` stuck at 0 in
  the write pin of one CMB lane's macro (`rtl/sqe_cmb_bank.sv`, line 177,
  slice 3, bank 1, lane 3), so that a list read of that lane also writes
  the waiting write's data over the word just read. The read returns the
  old word, and the engine reads a list word only while its lane-written
  bit is set, which only a host write sets and every release clears, so no
  output shows the overwritten word. The bench case `list_reuse` (lists
  read from that lane beside writes into both banks, and list pages used
  again with and without a new host write) passes on the design and does
  not kill it either. A monitor run on the unmutated RTL found no macro
  word read twice without a write between in any bench case. The mutants
  check counts 104 as a survivor and passes (control 19 of 20 caught).
- Weakness seen in the twelve-context bench: with a descriptor leaving
  every cycle, the release engine pauses in each cycle with an entry
  release, so a listed command's error descriptor waited up to about 200
  cycles (six at four contexts) and its queue's head stood still meanwhile.
  The specification sets no bound, so no check fails.
- The typical-only SRAM model: every figure through the macros (slice
  timing, power, IR drop) is an estimate (`doc/integration.rst`, section
  "Estimates from the typical-only macro").
- The figures in `runs/signoff.csv`, against which each sign-off run's
  `record` check compares, are those of the `--record` runs on the release
  1.1 finals, made after the release runs (SIGNOFF PASS at both levels,
  28 and 29 passed, `record` N/A as in every recording run). The release
  runs themselves compared with the release 1.0 figures and passed (20 of
  20 at each level).
- Run times: `make signoff` took 6 hours 14 minutes with synthesis to
  both routes up to date (`runs/closure-5.rst`: the slice's ECO chain
  and finish 138 minutes, the top's 141, the sign-off runs 57 minutes at
  six cores and 88 at eleven). From an empty folder, synthesis, both
  placements and the slice's tree took 63 minutes and the two routes ran
  side by side for about three hours (`runs/closure-4.rst`), so `make
  signoff` from an empty folder takes about ten hours; it has not been run
  in one piece. CI builds only through the early checks (`make test`).

## Use

You need the tools of the machine image: `signoff` (the project's sign-off
command, required), Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog
and Python 3. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make bench` | `signoff run signoff/sqe_top.toml --only design,bench` |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi protocol models (not in CI) |
| `make slice-place`, `make top-report` | the flow through placement |
| `make slice-final-views`, `make top-finish` | the flow through GDS (`mk/backend.mk`) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command at each level, then the own checks |
| `make own-checks` | four-state reset run, scan shift simulation, SLVT share, flat timing, and each check's bad input |
| `make clock-report-slice`, `make trunk-report` | clock tree figures with the 60 ps check at SS, and the clock-trunk layer report |
| `make trunk-report-fixtures` | the clock-trunk layer report on small good and bad databases drawn from the kit (part of `make test`) |
| `make handoff` | the hand-off views of both finished levels under `build/handoff/`, with a manifest |
| `make sources` | the release 1.2 copy of the RTL, bench, model and cases in `build/src` (the patches of `eco/` applied) |
| `make repairs-before` | the cases of the release 1.2 repairs on its RTL without the repairs, where each must fail |
| `make late-lists-before` | `late_list` and `disable` on the RTL without the late-list patch, where both must fail |
| `make sweepers-before` | the four newer late-list cases on the RTL with list sweepers, where each must fail |
| `make release-1.1-race` | the disable and next-page claim race on release 1.1 (fails, see `tb/pending`) |

The test command is `make test`.

## Documents

The specification is in `doc/`: `interface.rst` (ports, registers, formats
and outcomes), `plan.rst` (structure and pipeline), `slice.rst` and
`top.rst` (microarchitecture), `floorplan.rst` (outlines, grids, supply
sources, scan chains and the flow's stages), `clocking.rst`,
`constraints.rst` (budgets and exceptions), `models.rst`,
`verification.rst` (bench, coverage and the RTL freeze), `own_checks.rst`,
`design_review.rst`, `integration.rst` (for the chip integrator) and `eco.rst` (release 1.2:
its patches, new registers and the functional ECO set aside). Run records are in `runs/`,
starting at `runs/runs.rst`.
