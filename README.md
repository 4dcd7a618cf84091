# Joliet-CIX

Joliet-CIX is the capture index builder of a 400GbE packet recorder, one instance
per port. It takes one 128-bit descriptor per committed packet on clk_line, returns
the storage offset of the flow's previous packet, appends the packet to a
time-ordered index of 8 KB leaf pages and two interior levels, and streams sealed
pages and evicted flow heads to the storage DMA on a 256-bit AXI4-Stream. It is
built flat in ASAP7 for clk_core at 1.12 ns (SS, 0.63 V, 100 C) with 12 SRAM
macros, full scan and two on-chip clock controllers.

<img src="runs/r006_routed.png" width="480" alt="Routed Joliet-CIX, run R006">

The block is **not signed off**. Run R006 took the frozen RTL to a routed,
filled GDS with its hand-off views, and the full sign-off run on it passed 24
checks and failed four: ir, slack, clocks and electrical. Every failing item
stands in `signoff/pending` with its figure and cause, and the run with that
list ends in SIGNOFF OPEN. Run R007 rebuilt the clock trees, added port
buffers, a shift-mode hold pass and a grid fix, and reached an extracted,
routed block with 0 router violations, SS setup +6.2 ps, hold met at SS, TT
and FF in the flow's timing, clk_core skew 64.7 ps and insertion 327.9 ps,
and IR drop 1.49% (VDD) and 1.57% (VSS) in the flow's analysis. Its ECO
round stopped with a router error (DRT-1231), so R007 has no final database
and no sign-off run yet (`runs/r007_clock_tree.rst`).

## RTL freeze

The RTL is frozen at commit 2b00136 (INSERT_WINDOW 12, 33,085 synthesized
cells). At that netlist the 56% starting utilization and the 1.6:1 aspect
give a die of **239.166 x 150.390 um (35,968.2 um2)**, with a core of
237.006 x 148.230 um. `scripts/check_floorplan.tcl` holds the die to that
outline.

## Targets and results

Each measured figure names the run and commit that produced it. Sign-off
figures come from `signoff run signoff/joliet_cix.toml` on the R006 database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at SS, routed, flow timing | 1.12 ns | +6.2 ps (extracted, before ECO) | R007, 74dc4de |
| clk_core setup at SS, routed, sign-off | 1.12 ns | -34.6 ps, 18 endpoints (bank macro write data) | R006, 2b00136 |
| Hold at SS, TT, FF, sign-off | 0 ps | -388 ps in func (scan_in to SI), -101 ps in shift | R006, 2b00136 |
| Setup and hold in shift and capture | 0 ps | capture setup -34.6 ps; shift hold, removal and output hold miss | R006, 2b00136 |
| Bucket loop (C stage) at SS, routed | 1.12 ns | +64.3 ps slack (`scripts/c_loop_report.tcl`) | R007, 74dc4de |
| Core cycles per descriptor, random flows | at most 1.5 | 1.206 (bench `+test=workload`) | R006, 2b00136 |
| FIFO read to response FIFO | at most 8 core cycles | 6 (RTL assertion on in every run) | R006, 2b00136 |
| Placed cells | about 50,000 | 39,456 (34,414 logic, 906 clock, 3,538 hold, 598 port) and 5,498 taps | R007, 74dc4de |
| Starting utilization, aspect | 56%, 1.6:1 | 55.95% after scan swap, 1.599 | R006, 2b00136 |
| Skew, insertion (own script) | 80 ps, 350 ps | clk_core 64.7 ps and 327.9 ps at SS, clk_line 41.7 and 206.0, hclk 50.5 and 185.4 (extracted, before ECO) | R007, 74dc4de |
| Chains | at most 700 flops, one domain each | 16 chains, 105 to 524 flops, all flushed on the final netlist | R006, 2b00136 |
| SLVT share | at most 32% of cells | 2.7% | R007, 74dc4de |
| Static IR drop, sign-off | 3% per rail | VDD 2.54%, VSS 3.75% (miss), at 82.2 mW | R006, 2b00136 |
| Static IR drop, flow analysis | 3% per rail | VDD 1.49%, VSS 1.57% | R007, 74dc4de |
| Routing, DRC, LVS | clean | 0 router violations; DRC passes on the 77 of 384 windows that the command sampled; LVS (traced connectivity, no ASAP7 deck) passes | R006, 2b00136 |
| Mutants caught, coverage | 26 of 30, 14 of 20; 90% lines and branches | 30 of 30, 18 of 20; 100% lines and branches (99.5% and 98.7% by the main bench alone) | R006, 2b00136 |

Timing through the RAMs rests on their typical-only views, derated 10%, so
those figures are estimates. The two surviving mutants change the held
values of `push_dest` and `push_source` in the egress packer while no beat
is pushed, which only shows on `m_axis_tdest` while `m_axis_tvalid` is low,
where the interface defines no value.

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
simulation. Every flow stage runs at 8 threads, the count at which the run
records were made.

`make signoff` builds the routed GDS and the hand-off views from a clean
checkout (about two hours at 8 threads), runs the full sign-off command, and
then the own scripts: floorplan check, clock skew and insertion at SS, TT and
FF, SLVT share, C loop timing, the flow's IR drop beside the sign-off figure,
and the scan flush, four-state reset and OCC simulations on the final
netlist. `make negatives` runs each own script once on a deliberately bad
input and passes only if every one of them fails.

Other targets: `make bench`, `make mutants`, `make coverage`, `make function`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final`, `make gds`, `make views`, `make eco`, `make model` (Murphi,
outside CI), `make reset-x`, `make scan-flush`, `make occ`.
