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

**Status: release 1.2 is not signed off. Release 1.1, commit da02d3e, is the last finished
and signed-off layout, at both levels.** Release 1.2 (this branch) adds NVMe status codes to
error and abort descriptors, repairs four faults of release 1.1, and keeps the rest of an
aborted command's list that lands after the abort from being read by a later command (owed
qwords, and since commit 70a3ed0 a count of owed and landed writes for each qword). Its
specification, RTL patches and bench pass the landing checks (`make test`, see below). Its
layout, with every mend, runs from synthesis in `make signoff` and has not finished:
in a release checkout, synthesis, both placements and both trees are done, and the
slice's route (slice-route-15) finished without violations (155.7 minutes; setup -7.76 ps and
hold +5.5 ps on its global routes). The top's first route on the new slices (top-route-13)
stopped on global-route overflow at the four south slices' clock pins, which the top's
floorplan now avoids (commit 15ea1ed); its second (top-route-14) finished without overflow
or violations (103.3 minutes). The slice's ECO chain has run its func and trunk passes (the
func pass read setup -47.0 ps and hold +2.8 ps on the extracted route) and was running its
shift pass at this commit. The rest of that chain, the finishes, the top's ECO, the sign-off
runs, the own checks, the release runs and the hand-off are not run. Release 1.2 has no sign-off figure. The figures under Targets are release 1.1's.

## Release 1.2, in progress

Release 1.2 is release 1.1's frozen RTL (`rtl/`, `tb/`, unchanged) with four patch sets that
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
  so the rest of an aborted list can land later. An aborted command's page release makes
  the qwords of its page owed, and a write to an owed qword is stored but neither marked nor
  counted, whichever command holds it. Where the walk ends at a next-page pointer that has
  not landed, a record for that page end (four in a slice) takes the pointer when it lands
  and makes the page that it names owed, following further pointers. Cases `late_list`,
  `late_list_order`, `late_list_page_end`, `late_list_many`, `late_list_ahead` and scenarios
  in `disable`; `make late-lists-before` and `make sweepers-before` show them failing on the
  RTL without the patch and on its first form with list sweepers (`eco/sweepers/rtl.patch`,
  outside the build).
- `eco/owed_counts/`: each qword counts the writes that have landed on it less those that
  aborted lists still owe it, from -2 to 2 (a second bit beside its lane-written and owed
  bits), and the slice's walks that are not aborted wait while a late pointer waits or its
  page is being made owed (interface chapter, sections "PRP lists", "Where requests meet"
  and "Host rules"; slice chapter, section "Owed qwords and late pointers"). It mends three
  cases in which a later command read an aborted list or lost its own write: a later page of
  the aborted list landing before its pointer (`late_list_early_page`), a later list landing
  on the edge after the late pointer (`late_list_behind`), and two aborted lists on the same
  qwords (`late_list_twice`), each also at twelve contexts. `make owed-before` runs the three
  on the RTL without the counts, where each fails (B's first descriptor carries A's entry,
  B waits for ever, B's first descriptor carries A2's entry). Limits that reasoning finds in
  the counts (a third stacked aborted list, one record for each page end, an aborted walk
  taking an older list's write as its pointer, a list qword written twice) are listed in
  `tb/pending` (`late_list_limits`); no case shows them.
- Size: the slice synthesizes to 93,592 cells and 10,668.3 um2 (owed qwords alone 71,281
  and 8,361.1; without a late-list mend 48,068 and 5,869.5). A first form of the counts,
  three bits in two's complement from -4 to 3, synthesized to 14,827.4 um2 (runs record,
  section "Owed counts").
- Floorplan: the slice is sized at the specification's 54% of its synthesized area, its side
  rounded down to the 2.16 um step, which the floorplan check tests (bad case
  `floorplan_start_utilization`): 172.80 um square, 29,860 um2 at 54.5%, the die-area goal.
  The top's outline follows from the slice (two rows of four with the 40 um spine), within
  its goal of 297,400 um2 (771.12 by 385.60 um, 297,344 um2).
- Landing checks on commit 79ea6be, which holds every code change of this branch (CI, clean
  clone, empty HOME, 46.8 minutes beside the slice's ECO and the top's route; 44.9 minutes on
  1abae92 with the same figures): model tests (64), both levels' lock, design, bench, coverage (slice 98.3% of
  lines and 98.1% of branches, top 98.6% and 98.4%) and mutants pass, as do `repairs-before`,
  `late-lists-before`, `sweepers-before`, `owed-before`, `bench-12`, the flow check and the
  top's early check. Mutants: slice 30 of 30 and 20 of 20 in control (mutant 24, a second bit's
  term inverted, survived the run on commit 489376b and is caught since `owed_pages` joined
  `disable`); top 28 of 30 and 19 of 20. The top's survivors are 0 (bit 7 of `8'hFF <<
  range_low[2:0]` stuck at 1, which is 1 for every shift from 0 to 7, so no test can show it),
  3 (the reset of `next_page_aligned_q`, which no test can show either) and 107 (`bank_read`,
  see "What is closed and what is open").
- Known misses of the last finished slice (slice-eco-13, on the owed-qword RTL before the
  counts, superseded): setup -28.9 ps on 3 endpoints of bank 1's offer-pointer registers, 8
  pins over the 100 ps transition limit after the trim pass's reroute, and port skew (41 of
  705 `core_clk` port registers more than 55.55 ps from the mean, from the func pass's sizing
  and split of two register-trunk buffers). The trim pass's in-place setup repair and the
  touch pass after it (commits 09eb9a8, d5957de) have not yet run in a build that finished;
  the port skew is not mended (runs record, sections "The trim pass's in-place setup repair"
  and "Scan reorder fault"). On the new slice the func pass again sized up
  `clkbuf_regs_0_core_clk` and split 9 slow clock nets, so the port skew is to be judged on its
  finals.
- Scan reorder fault, found by the slice's sign-off run on slice-eco-13 and mended (commits
  f38dc8a, 0eb0725): the tree stage's reorder relinked a chain's end through a placement
  buffer that also fed `u_ring_node.reg_addr[0]`; the end is now relinked only through a
  buffer path that serves the chain alone, and the reorder stops its stage if any functional
  input reaches another source.
- The clock-trunk layer report (hand-over rule: below the trunk layers only the vias of a
  stack at a pin) still fails on the flow's trunks, 6,438 shapes outside M5-M6 in a slice
  final and 6,208 outside M6-M7 at the top; three attempts at a mend missed or did not finish
  (`tb/pending`, `clock_trunk_layers`; `flow/trunk_stacks/` holds the third, outside the
  build).
- The functional ECO that first carried release 1.2 on release 1.1's finished slice is set
  aside; its files stay in the tree outside the build and CI, and run as they stand at commit
  c27414d (`doc/eco.rst`, section "Functional ECO").
- The sign-off runs' `record` check compares with the figures recorded on release 1.1's
  finals (`runs/signoff.csv`); they are recorded again once release 1.2 passes.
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

- Mutant survivor: top mutant 104 (control; 107 on the current release 1.2 RTL), `bank_read` stuck at 0 in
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
| `make owed-before` | the three owed-count cases at four and twelve contexts on the RTL without the counts, where each must fail |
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
