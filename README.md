# Joliet-CIX

Joliet-CIX is the capture index builder of a 400GbE packet recorder, one instance
per port. It takes one 128-bit descriptor per committed packet on clk_line, returns
the storage offset of the flow's previous packet, appends the packet to a
time-ordered index of 8 KB leaf pages and two interior levels, and streams sealed
pages and evicted flow heads to the storage DMA on a 256-bit AXI4-Stream. It is
built flat in ASAP7 for clk_core at 1.12 ns (SS, 0.63 V, 100 C) with 12 SRAM
macros, full scan and two on-chip clock controllers.

<img src="runs/r003_placed.png" width="480" alt="Placed Joliet-CIX, run R003">

The block is **not signed off**. It has reached placement; the clock tree, routing,
GDS and the full sign-off run are the next work.

## Targets and results

Each measured figure names the run and commit that produced it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at SS, placed, ideal clocks | 1.12 ns | +124.1 ps slack | R003, f5b38ee |
| clk_line setup at SS, placed, ideal clocks | 1.28 ns | +235.3 ps slack | R003, f5b38ee |
| hclk setup at SS, placed, ideal clocks | 4.0 ns | +1,221.2 ps slack | R003, f5b38ee |
| Bucket loop (C stage) at SS, placed | 1.12 ns | +138.6 ps slack at INSERT_WINDOW 12 | R002, d9b5761 |
| Core cycles per descriptor, random flows | at most 1.5 | 1.206 (bench `+test=workload`) | bench, 869e531 |
| FIFO read to response FIFO | at most 8 core cycles | 6 (RTL assertion on in every run) | bench, 869e531 |
| Placed cells | about 50,000 | 33,934 and 5,498 taps (the largest legal window; see R002) | R003, f5b38ee |
| Starting utilization, aspect | 56%, 1.6:1 | 56.4% after scan swap, 1.600 | R003, f5b38ee |
| Chains | at most 700 flops, one domain each | 16 chains, 105 to 524 flops, all 16 flushed | R003, f5b38ee |
| SLVT share | at most 32% of cells | 0.2% | R003, f5b38ee |
| Mutants caught, coverage | 26 of 30, 14 of 20; 90% lines and branches | 30 of 30, 18 of 20; 100% lines and branches | bench, 869e531 |
| Skew, insertion delay | 80 ps, 350 ps | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured at sign-off | |
| Hold, FF corner, routing, DRC, LVS | clean | not reached | |

Timing through the RAMs rests on their typical-only views, derated 10%, so
those figures are estimates.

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

This runs `signoff run signoff/joliet_cix.toml --only lock,design,bench,mutants`,
the flow from synthesis through repaired placement (it fails on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an unconnected
supply), `signoff run --early` on the placed database, and
`scripts/check_floorplan.tcl`, which holds the placed design to the floorplan and
scan targets, the scan flush simulation through every chain of the placed
netlist, and the four-state reset simulation on the RTL and the synthesized
netlist. It runs at 6 threads, the count at which the run records were made.

Other targets: `make bench`, `make mutants`, `make coverage`, `make synth`,
`make floorplan`, `make place`, `make model` (Murphi, outside CI), `make reset-x`,
`make scan-flush`.
