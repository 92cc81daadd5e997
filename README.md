# Isonoe-RPF

Isonoe-RPF is the remote page fetch engine of one port of a 400G
memory-disaggregation NIC. The host's CXL controller sends line reads, page
evictions and snoops; a read of a remote page takes one of 12 page slots,
fetches the page over the RDMA transport with the requested line first,
answers the read as soon as its line lands, and streams the finished page to
the NIC's DRAM controller, after which the page is local and reads of it are
redirected. The block is SystemVerilog, hardened flat as `isonoe_rpf` in
ASAP7 at 900 MHz (SS) with 18 SRAM macros, on our own Yosys and OpenROAD
flow driven by make.

<img src="runs/final_12slots.png" alt="routed layout, 12 slots" width="300">

Routed and filled layout of run route-12-2 after its ECO (commit 7c63e96):
the six staging macros in two columns at the south flanking the hub, the
page table in the middle band, the eight response crossing macros in the
north band, the M8 and M9 supply straps over everything, and the keep-out
at the middle of the south edge.

**Status: not signed off.** The flow runs from RTL to GDS and the hand-off
views. The full sign-off run on the routed database (signoff-12-2) ends in
SIGNOFF FAIL. Its misses are listed in `signoff/pending`: setup at SS in 400g
by 2.8 ps on three endpoints, six pins over the slew limit, static IR drop
of 3.9% against 3%, two M4 spacing markers at a staging macro's pin, and the
clock tree's skew and insertion for `clk_core`, with clock-pin slew at TT.

## Targets and results

Figures are from commit 7c63e96: the routed database of run route-12-2 after
its ECO, judged by `signoff run signoff/isonoe_rpf.toml -D flow=build/flow_c`
(run signoff-12-2, recorded in `runs/signoff.csv`), by
`make check-clocks-final` and by `make own-checks` on the final database.
Timing figures rest on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so they are estimates.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | 12 runs pass | 12 of 12; gate simulation 24 of 24 | met |
| Coverage and mutants | signoff's bars | pass | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst -2.8 ps at SS in 400g (`ret_ready` to `retire.ret_data`, 3 endpoints, TNS -4.1 ps); every other mode and corner met | not met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | met in every mode and corner | met |
| Slew, capacitance, fanout | Liberty and SDC | 6 pins over the 320 ps slew limit at SS (worst 391 ps) | not met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 124 ps, 423 ps (extracted); FF 93 and 311 | not met |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 69 ps, 331 ps; FF 48 and 240 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | see `signoff/pending` | open |
| Static IR drop | 3% per rail | 3.89% VDD, 3.73% VSS, at a response crossing macro | not met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 2 M4 spacing markers at staging macro pins | not met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.14 x 290.25 um | met |
| Starting utilization | 53% | 53%, 57.5% after the ECO (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,844 core, 2 x 910 host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 6.9% | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,599 fills and 14,042 retire lines accounted | met on RTL (own check); routed netlist not simulated |
| Placed cells | about 50,000 | 52,006 placed, 63,708 after the trees (9,222 hold buffers), 68,173 after the ECO | planned size; hold buffers on top |
| Power at TT, workload | reported | 151.3 mW (macros 128.0 mW) | reported |

The block is one flat level, so there is no hierarchy whose flat timing
needs its own check.

## What is closed and what is open

Closed: the interface and specification, the design review table, the two
Murphi models (`make model`, outside CI), the RTL with its reference model
and twelve-run bench, the constraints of the three modes, the flow from
synthesis through placement, clock trees, routing, a scripted ECO, the final
files, the GDS and the hand-off views, and the project's own checks (scan
shift, four-state reset, mode-switch pulses and lines, SLVT share, clock
skew and insertion), each seen to fail on a bad input (`make
own-checks-bad`). Hold closes in every mode and corner.

Open, each in `signoff/pending` with its figure: the last 2.8 ps of setup,
six slew misses, the IR drop at the north band, two M4 spacing markers, and
the `clk_core` tree, whose insertion is about 70 ps over its budget
because the mux sits at the south edge and the farthest registers are about
390 um of wire away (`runs/cts-12.rst`). The mode-switch simulation has not
been run on the routed netlist with delays. The RTL is not frozen: the
outline and RTL freeze wait on the `clk_core` tree and the power grid, which
may move cells. The open bench items are listed in `signoff/pending` too.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` our simulation models of the kit macros |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model (`rpf_ref_pkg.sv`) and the Murphi models |
| `constraints/` | one SDC per mode (400g, 200g, shift) and the shared part |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `mk/` | make fragments for the flow, sign-off, own checks and models |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interfaces, design review, integration notes, flow, models |
| `tests/` | CI checks, the floorplan check, unit benches, test cases |
| `runs/` | run table and run records |

## Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/isonoe_rpf.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (`make
place`), the early sign-off on the placed database and the floorplan check,
and ends with a line `N passed, M failed`. It takes about 16 minutes on four
threads. The full run, outside CI, is

    make signoff

which rebuilds every stage to GDS and the views, runs `signoff run
signoff/isonoe_rpf.toml` in every mode and corner, the clock tree report on
the routed layout (`make check-clocks-final`) and the own checks (`make
own-checks`). It takes about three hours on eight threads. Stage targets:
`make synth floorplan place cts-tree cts route eco final gds views`, with
`make check-floorplan`, `make check-tree`, `make check-clocks` and
`make report-modes` to judge a stage. Also `make own-checks-bad`, `make
model` (rumur), `make bench` and `tests/run_unit_tests.sh` (unit benches of
the periphery).

`build/` holds every result and is rebuilt from the committed files; point
it at a cache folder if you like (`ln -s /var/cache/isonoe-build build`).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and rumur (Debian's package), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
