# Joliet-CIX

Joliet-CIX is the capture index builder of a 400GbE packet recorder, one instance
per port. It takes one 128-bit descriptor per committed packet on clk_line, returns
the storage offset of the flow's previous packet, appends the packet to a
time-ordered index of 8 KB leaf pages and two interior levels, and streams sealed
pages and evicted flow heads to the storage DMA on a 256-bit AXI4-Stream. It is
built flat in ASAP7 for clk_core at 1.12 ns (SS, 0.63 V, 100 C) with 12 SRAM
macros, full scan and two on-chip clock controllers.

<img src="runs/r024_routed.png" width="480" alt="Routed Joliet-CIX, run R024">

The current block is run R024, the flow of commit b4dba1d. Its sign-off
with the bench of commit 1261245 (run R027) ended in SIGNOFF PASS in func,
shift and capture at SS, TT and FF, with no open item
(`runs/r027_corrected_stop_sum.rst`), every own script passed, and the
views in `views/` are R024's. A clean rebuild from a fresh clone (R025) gave
R024's database, netlist, DEF and views byte for byte. It carries three
repairs to the RTL of release 1.2 (commit a195f72), each shown at the ports
and each with a bench test that fails on release 1.2: a SEED write that
reached the core in the cycle of the segment end's seed load was lost, a
SEED write or ROLLOVER after hresetn alone replaced the core's SEGMENT_PAGES
with 0xFFFF, and the seed-change flush stopped FIFO reads far longer than
interface section 7.8 allows (`runs/r021_rtl_repairs.rst`). That section's
flush row counts the set clears: 256 cycles, and half a cycle for each set
that holds an odd number of heads. The flow runs its ECO round twice, the
second time on the extraction of the first, since one round read 12.3 ps
better on its own estimate than the routed block (R023). No release has been
made of R024; release 1.2 (R020) is the last release.

Releases are named by number, run and commit.

| Release | Run | Commit | Result of `signoff run --release` |
|---|---|---|---|
| 1.0 | R009 | 8dfd831 | passed (`runs/r009_shift_hold_eco.rst`) |
| 1.1 | R011 | 3753372 | passed (`runs/r011_shift_reference.rst`) |
| 1.2 | R020 | 45daa80 | passed (`runs/r020_release_1_2.rst`) |

## RTL freeze

The outline was fixed at RTL freeze, commit 2b00136 (INSERT_WINDOW 12, 33,085
synthesized cells), where the 56% starting utilization and the 1.6:1 aspect
gave a die of **239.166 x 150.390 um (35,968.2 um2)** with a core of
237.006 x 148.230 um. Since the repairs of commit a195f72 (34,839 synthesized
cells at e896b05) the flow takes that core from `flow/joliet_cix/setup.tcl` instead of
deriving it, and `scripts/check_floorplan.tcl` holds the die to the outline.

## Targets and results

Each measured figure names the run and commit that produced it. Sign-off
figures come from the sign-off command in the release run, and the others
from the own scripts that `make signoff` ran after it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at SS, routed, sign-off | 1.12 ns | +7.8 ps in func and capture (+228.5 at TT, +318.3 at FF) | R024, b4dba1d |
| Hold at SS, TT, FF, sign-off | 0 ps | +25.0, +18.4, +10.0 ps in each of func, shift and capture | R024, b4dba1d |
| Removal and output hold in shift | 0 ps | removal +41.2 ps, output hold +10.4 ps, both at FF | R024, b4dba1d |
| Bucket loop (C stage) at SS, routed | 1.12 ns | +21.3 ps slack (`scripts/c_loop_report.tcl`) | R024, b4dba1d |
| scan_en to every SE pin at SS | 1.0 ns | 669.2 ps (`scripts/scan_enable_report.tcl`) | R024, b4dba1d |
| OCC output gates in func, capture and shift | 0 ps with the clock uncertainty | least +9.2 ps, tclk-side hold at FF in shift (`scripts/occ_gating_report.tcl`) | R024, b4dba1d |
| Core cycles per descriptor, random flows | at most 1.5 | 1.206 (bench `+test=workload`) | R024, b4dba1d |
| FIFO read to response FIFO | at most 8 core cycles | 6 (RTL assertion on in every run) | R024, b4dba1d |
| FIFO read stop at a seed-change segment end | interface 7.8 | full table 1,296 cycles against 1,382.0, page-count end 337 against 670.5, near-empty 287 against 369.0, one head in every set 525 against 607.0 (bench `+test=seed`, at the ports) | R027, bench of 1261245 |
| Placed cells | about 50,000 | 42,175: 36,113 logic, 3,901 hold, 598 port, 835 clock tree, 728 spare, and 5,666 taps | R024, b4dba1d |
| Spare cells | about 2% of the logic | 728 in 52 groups of 14, all untouched (`scripts/spare_cell_report.tcl`) | R024, b4dba1d |
| Starting utilization, aspect | 56%, 1.6:1 | 56.55% after scan swap, 1.599 | R024, b4dba1d |
| Skew, insertion (own script) | 80 ps, 350 ps | clk_core 61.0 ps and 323.7 ps at SS, clk_line 18.1 and 188.9, hclk 2.1 and 121.1 | R024, b4dba1d |
| Clock slew | 60 ps | 46.3 ps at most | R024, b4dba1d |
| Data slew at SS | 320 ps | 276.2 ps at most | R024, b4dba1d |
| Chains | at most 700 flops, one domain each | 16 chains, 106 to 537 flops, all flushed on the final netlist | R024, b4dba1d |
| SLVT share | at most 32% of cells | 2.3% | R024, b4dba1d |
| Static IR drop, sign-off | 3% per rail | VDD 2.57%, VSS 2.43%, at 80.9 mW, both at the low FIFO macro | R024, b4dba1d |
| Static IR drop, flow analysis | 3% per rail | VDD 1.49%, VSS 1.57% | R024, b4dba1d |
| Routing, DRC, LVS | clean | 0 router violations; DRC passes on the 77 of 384 windows that the command sampled; LVS (traced connectivity, no ASAP7 deck) passes | R024, b4dba1d |
| Mutants caught, coverage | 26 of 30, 14 of 20; 90% lines and branches | by the design's bench alone, which binds at a release: 27 of 30, 18 of 20; 99.5% lines, 98.7% branches (30 of 30 and 100% with the OCC, scan and reset benches) | R027, bench of 1261245 |

Timing through the RAMs rests on their typical-only views, derated 10%, so
those figures are estimates. Three mutants of the test-mode logic survive
the design's bench alone (10 in the reset synchronizer's test bypass, 16 in
the line OCC's shift detection, 18 at the hclk mux select), since that bench
runs in func only; the OCC, scan and reset benches of the full run catch
them, and the uncovered lines are those of the OCC's shift detection
(`rtl/cix_occ.v` lines 71 to 74). Two control mutants survive every bench
(R027). Mutant 107 holds bit 0 of `push_source` in the egress packer at 0
while no beat is pushed, which changes only `m_axis_tdata` while
`m_axis_tvalid` is low, a value that the interface leaves undefined. Mutant
90 holds the bank enables at 1, which adds reads that no output uses. The
sign-off command's analysis of such mutants did not conclude on this design,
so both stand as survivors.

## Known weaknesses

- The seed-change stop of interface section 7.8 is measured at four segment
  ends of bench run seed (a full table, a page-count end in line-rate
  traffic, a near-empty table and one head in every set); other table
  patterns are not run. The flush writes a set clear after reading a set
  that held a head, so a set with an odd number of heads takes half a cycle
  more than its read and its beats, which that section's flush row counts.
  The least margin measured is 82 core cycles, on the near-empty table and
  on one head in every set (R027).
- The page model in `model/page_ownership.m` sends one flush record a step,
  where the design sends two a cycle; with pairs the cut-down model
  deadlocked at 4 slots and ran past its time limit at 5 (specification
  section 9.3).
- The bench's test of the core's configuration acknowledge runs clk_core at a
  quarter of its rated frequency, since at the rated periods an early
  acknowledge shows at no port.
- The ECO round's repair reads the extracted parasitics, and a net whose
  driver or loads it changes is timed without its wire until the next
  extraction (EST-0027); placement estimates under the extracted parasitics
  stop the repair with EST-0104. Its setup estimate is therefore
  optimistic: the routed block read 12.3 ps below it in R023's single round,
  and 2.6 ps below it in R024's second round, which starts from the
  extraction of the first and changes far fewer cells (12 resized, against
  382 changed cells in the first). The second round is a fixed step, not a
  loop until the routed slack meets the margin.
- The ECO round's far-load step now puts its buffer halfway between the
  net's driver and the slow pins, since R017's buffer at the slow pin's own
  place saw the same wire (329.3 ps against 320 ps at SS). In R018 and R019
  no pin came near the limit, so that placement has not yet run on a real
  net.
- Up to R018 the ECO round's setup repair could buffer a clock net: in R018
  it split the output net of a clock gate with a BUFx2 of the data library,
  six registers arrived 21.7 ps late at FF, and hold fell to +2.9 ps. The
  round now holds the clock nets as placement does (R019). Since the
  commit after release 1.2, `scripts/clock_report.tcl` also fails on a data
  cell in the clock network, so the release run itself did not run that
  check; it was run on R020's database afterwards
  (`runs/r019_eco_clock_nets.rst`, `runs/r020_release_1_2.rst`).
- The least hold, +7.2 ps at FF in every mode (R019), ends at the `wd_in[40]`
  pin of a bank macro, whose hold figure rests on the typical-only view.
  Flat timing at the top has read hold inside a block 4 to 6 ps worse than
  the block alone, which would leave about 1 to 3 ps there.
- The ECO round's shift session splits nets that keep their extracted
  parasitics, which made its 10 ps of shift hold 9 ps optimistic in R016
  (`runs/r017_spare_cells.rst`). Its second pass on re-read parasitics is
  pessimistic instead, and the nets that this pass splits are again judged
  on stale parasitics. Placement estimates for the changed nets alone stop
  the repair with EST-0104.
- The tree stage's shift hold repair (`flow/lib/test_hold.tcl`) times shift
  with scan_en held at 1, so OpenSTA leaves every register behind a clock
  gate untimed there and the port budgets count from a reference pin 8.5 ps
  early at FF. The ECO round's shift session times them against the
  sign-off command's reference and makes up for it. Run R012 timed the
  gated registers at the tree stage and stopped there: at the stage's 25 ps
  margin on placement parasitics it inserted 7,954 hold buffers instead of
  1,193, where the routed block needed 192 more, so the tree stage was not
  changed (`runs/r012_tree_shift_hold.rst`).
- The shift SDC view counts its port budgets from the reference pin that its
  own session resolves with scan_en held at 1, 14.2 ps of hold at SS away
  from the sign-off command's pin in R011. The sign-off's pin lies behind a
  clock gate, which a plain OpenSTA session leaves unclocked in shift, so a
  view with that pin lost its port budgets on read-back (R015).
- Every ECO round up to R017 met DRT-1231 on a register pin that no ECO
  move touches (a D pin up to R015, an SE pin on a scan_en leaf net in R016,
  an SI pin in R017). The round retries with that net unrouted. A trial in
  R013 met the same error at another thread count and with the fill placed
  before routing. The rounds of R018 and R019, at 14 threads, routed in one
  attempt; the cause in the router is not known.
- The clock tree is built and trimmed on placement estimates, which take
  every clock net on M5, while the routed leaf nets run about three
  quarters of their length on M2 and M3 (`make clock-routes`). The spread
  of clk_core grows from 34.5 ps there to 56.3 ps at global route in R016,
  from 54.5 to 56.9 ps in R017, and from 49.3 to 52.4 ps in R018 (release 1.2).
  Three attempts to balance on global-route parasitics or a closer estimate
  were worse: a trim at global route (R007, and in R013 within incremental
  routing) stopped the next repair with EST-0104 and widened the spread, and
  an estimate on M3 nearly tripled the tree stage's hold buffers and cost
  54 ps of setup (`runs/r013_clean_rebuild.rst`). A fourth attempt, routing
  the clock nets on M4 to M7, failed in the router (R017): its clock layer
  range binds only the 198 clock nets without a register pin, no command
  gives one net its own range, a clock-first pass crashed when the other
  nets were added, and an incremental reroute left the clock nets as they
  were. The flow only reports the arrivals at global route.
- A routing rule of double spacing on the clock trunk, tried once beside
  R014, made the clk_core spread at global route 4.5 ps wider and detailed
  routing about four times slower, and was stopped before extraction
  (`runs/r014_clean_rebuild.rst`). The trunk keeps the default rule; the
  sign-off timing has no crosstalk analysis that would show its benefit.
- Only two of the five RAM channel pairs share a clock leaf, so six RAM
  clock pins arrive about 20 ps before the paired ones, inside the register
  window. One leaf per pair widened the clk_core spread past the insertion
  limit at global route (R015, trial 1).
- The descriptor FIFO macros face each other across a channel, so no macro's
  nets pass the other macro, but the FIFO nets came out 4.1% longer at
  global route than with the pair back to back (R017): the line-side write
  nets now cross the low macro, and most of the length is read data fanning
  out to units up to 142 um away.
- The 52 spare flops are out of the chains and their clocks are tied low, so
  OpenSTA lists each as an unclocked register pin, and their faults are
  untestable until an ECO takes one. The pin registers in the macro channels
  are about 90 um from the nearest spare group, out of reach of a
  metal-only fix. The comment on macro supply strips in
  `flow/joliet_cix/floorplan.tcl` still gives the old counts (110, and 19 or
  20), which the specification corrects to 109 or 110 and 18 or 19.
- The scan_en tree is built before the clock tree stage, which adds the
  clock gate clones on the leaf nets of their original gates, so the
  farthest scan_en loads are clones (`clock_gate_clone_293_clk_core/SE`,
  695.4 ps of the 1.0 ns in R016).
- The reset port bound of 1.12 ns ends at the set pins of the reset
  synchronizers, because OpenSTA leaves the preset and clear arcs off. A
  probe with those arcs on found the assertion reaching `evict_room_reg`
  31 ps after one core period (R014), which the 16-cycle minimum reset
  absorbs. The Gray pointer bound of the core-to-line crossing equals the
  launching period, with no bus-skew check (measured pointer delays 128 to
  213 ps). hresetn is timed as synchronous on both edges, so an asynchronous
  assertion from the fabric is untimed. The test-mode reset bypass is timed
  in the sign-off command's capture mode only (+267 ps), not by the flow.
- `scripts/occ_gating_report.tcl` computes the tclk side of the OCC output
  gate from the tester protocol (enable changes from the tclk fall at the
  port up to 4.0 ns later), while the mode SDCs time test_mode and scan_en
  from the tclk rise at a register. Counted from the tclk fall at the mean
  register, the SS setup margin of +240 ps would become about -40 ps. The
  least tclk-side hold, +7.1 ps at FF in shift, is test_mode changing while
  scan_en is high, which the protocol neither allows nor forbids. The pulse
  width at the gate output and the handover between the fast and tclk sides
  are not checked.
- The command's DRC samples 77 of the die's 384 windows, and LVS is
  connectivity only, because the kit has no LVS deck.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `joliet_cix` |
| `tb/` | top-level testbench and the project's models of the two kit memories |
| `tests/cases/` | OCC simulation, four-state reset simulation, scan flush simulation, model vectors |
| `model/` | Python reference model and the two Murphi models |
| `constraints/` | SDC per mode (func, shift, capture) and the flow's own SDC |
| `flow/` | Tcl flow library (`flow/lib/`) and block files (`flow/joliet_cix/`) |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and the
ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` also needs
Debian's `rumur`.

## Test command

    make ci

This runs `signoff run signoff/joliet_cix.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through repaired placement (it fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database,
`scripts/check_floorplan.tcl` (floorplan, outline and scan targets), the scan
flush simulation through every chain of the placed netlist, the four-state
reset simulation on the RTL and the synthesized netlist, and the OCC
simulation. Every flow stage runs at 14 threads, the count pinned in
`flow/flow.mk` since R018 (runs up to R017 were made at 8).

`make signoff` builds the routed GDS and the hand-off views from a clean
checkout (87 minutes of flow from synthesis to the GDS at 14 threads in
R025, with both ECO rounds, on one 15-core machine; R018 took 123 minutes
there with one round, and R017 about 170 at 8 threads), runs the full sign-off
command (about 16 minutes at `CORES=14`), and
then the own scripts: floorplan check, clock skew and insertion at SS, TT and
FF and the cells of the clock network (tree cells, clock gates and clock
wrapper gates only), SLVT share, C loop timing, scan_en delay to every SE pin, the OCC output
gates in func, capture and shift (`scripts/occ_gating_report.tcl`: the fast
enable against the fast clock, and the tclk enable, test_mode and scan_en
moved from the tclk fall at the port up to 4.0 ns later, against tclk), hold
buffers by path class, cells by kind, the spare groups against the list that
the spare stage wrote (`scripts/spare_cell_report.tcl`), the clk_core arrival
picture, the flow's IR drop beside the sign-off figure, and
the scan flush, four-state reset and OCC simulations on the final netlist,
and the read-back of the committed views outside the flow
(`scripts/view_readback.sh`, also `make readback`).
`make record` then writes the run's figures into `runs/signoff.csv`, which
the command's record check compares with the next run. `make negatives`
runs each own script once on a deliberately bad input and passes only if
every one of them fails (15 of 15 cases on R024's databases). `make
clock-routes` reports the routed length and layers of every clock tree net
(`scripts/clock_route_report.py`), and `make fifo-nets` the length of the
descriptor FIFO nets and the slack through the FIFO pins, at global route and
routed (`scripts/fifo_net_report.tcl`); neither has a limit.

Every ECO of the block is the flow's scripted round (`flow/lib/eco.tcl`,
run twice since commit b4dba1d), so no ECO script or metal patch of an
earlier layout stands outside the flow.

`make ci` also runs the spare-cell report on the placed database (`make
spare-cells`). Other targets: `make bench`, `make mutants`, `make coverage`, `make function`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make gds`, `make views`, `make eco`, `make model` (Murphi,
outside CI), `make reset-x`, `make scan-flush`, `make occ`, `make readback`.
