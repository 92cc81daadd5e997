# Isonoe-RPF

Isonoe-RPF is the remote page fetch engine of one port of a 400G
memory-disaggregation NIC. The host's CXL controller sends line reads, page
evictions and snoops. A read of a remote page takes one of 12 page slots,
fetches the page over the RDMA transport with the requested line first,
answers the read as soon as its line lands, and streams the finished page to
the NIC's DRAM controller, after which the page is local and reads of it are
redirected. The block is SystemVerilog, hardened flat as `isonoe_rpf` in
ASAP7 at 900 MHz (SS) with 18 SRAM macros, on our own Yosys and OpenROAD
flow driven by make.

<img src="runs/final_12slots.png" alt="routed layout, 12 slots" width="300">

Routed and filled layout of run route-12-13 (commit ac97bf2), drawn from its DEF
by `flow/layout_image.py`: the six staging macros in two columns at the
south flanking the hub, the page table in the middle band, the eight
response crossing macros in the north band, the M8 and M9 supply straps over
everything, and the keep-out at the middle of the south edge.

## Release 1.2

Release 1.2 is commit ac97bf2. **It is not signed off.** `make signoff` at
that commit (run route-12-13) got SIGNOFF PASS from the signoff command (28
checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), but two of the project's own checks fail on targets that the
command does not measure:

- `make check-clocks-final`: the `clk_core` tree has 359 ps of insertion at
  SS in 400g (357 ps in 200g, 369 ps in shift), against 350 ps. Its skew is
  73 ps at SS, 61 ps at TT and 58 ps at FF, and its insertion at TT and FF
  (290 and 256 ps), which all pass. Release 1.1 had 392 and 96 ps at SS.
- `make check-mode-switch-routed`: the lines, periods and switches pass, and
  the pulse check fails. Every steady high phase of `clk_fast` at the mux
  output is 554.7 ps at SS and 554.4 ps at FF, against 555.5 ps.

Every other own script passes: the floorplan and scan checks on the routed
layout, the Liberty check, the four-state reset, the mode switch on the RTL,
the scan shift and the SLVT share, and each bad input is rejected.

Since release 1.1 (commit 1b2c7a6, run route-12-12, also SIGNOFF PASS) the
layout is routed twice: a clock trim stage reads the first route's
extracted `clk_core` latencies, takes out tree-stage delay buffers above the
latest sinks and delays the early leaf nets, and the final route starts
again from the trimmed layout. ECO round 1 then delays early clock gates
(`runs/cts-12.rst`, attempt d). The run was made in a clone beside the
working checkout, so that the lock check applies. Its build folder held the
stages of run route-12-11 up to the clock trees, whose inputs are
unchanged, the first route run again at this commit (the same database file
as route-12-11's route), and the clock trim and final route that this
commit's scripts had made in a trial before the commit (the trim, run again
at eight threads, gave the same database file). Make ran the ECO rounds, the
clock slew stage, the final files, the GDS and the views, the signoff
command and the own checks (`runs/route-12-full.rst`). Release 1.1 is kept
in the history at commit 1b2c7a6. Commit 50dbf79, after the release, gives
the clock trim and ECO round 1's gate step one clock tree reader in
`flow/cts_balance.tcl`. On route-12-13's databases the trim then writes the
same database file and the gate step picks the same two gates, but no full
run was made at that commit.

## Targets and results

Figures are from run route-12-13 at commit ac97bf2, unless a row names another
run. Timing rests on the kit's typical-only fakeram and fakeregfile views
(derated 10%), so every timing figure is an estimate.

| Target (the specification's) | Limit | Result | Status |
|---|---|---|---|
| Fill lines per 1,000 core cycles | at least 995 | 999 | met (bench) |
| Retire lines per 1,000 core cycles | at least 995 | 1000 | met (bench) |
| Miss to get, first miss on an idle block | at most 7 cycles | 7 | met (bench) |
| Bench on RTL and on both netlists | 12 runs pass | 12 of 12 runs (19 of 19 items); gate simulation 24 of 24 | met |
| Coverage and mutants | 90% lines and branches; signoff's mutant bars | lines 99.8%, branches 99.3%, mutants 90% (27 of 30) | met |
| Setup, 400g, 200g and shift at SS, TT and FF, routed | slack >= 0 | worst +20.0 ps (SS, 400g) | met |
| Hold, 3 modes, SS, TT and FF, routed | slack >= 0 | worst +6.1 ps (FF) | met |
| Slew, capacitance, fanout | Liberty and SDC | 0 pins over; worst slew 297 ps against 320 (SS) | met |
| `clk_core` skew and insertion from the pin at SS | 80 ps, 350 ps | 73 ps, 359 ps (extracted, 400g; shift 369 ps); TT 61 and 290, FF 58 and 256 | skew met, insertion not met at SS |
| `clk_host` skew and insertion at SS | 80 ps, 350 ps | 68 ps, 294 ps; FF 47 and 206 | met |
| Clock-pin slew at TT (signoff's clocks check) | 60 ps | 53.3 ps | met |
| Static IR drop | 3% per rail | 1.65% VDD, 1.62% VSS | met |
| Signal routing | M1 to M7 | no signal above M7, 0 global-route overflow | met |
| Detailed routing | no marker | 0 | met |
| DRC, LVS, equivalence, crossings | signoff | pass | met |
| Outline | 1.4:1 | 207.14 x 290.25 um | met |
| Starting utilization | 53% | 53%, 57.2% at the end (cells, taps and macros) | met |
| Keep-out 30 x 30 um, south middle | no cells, no M1 to M5 | 0 cells, 0 shapes | met |
| Scan chains | at most 2,000 flops | 5 x 1,844 core, 2 x 910 host, 1 x 212 ring, all shifted on the final netlist | met (own check) |
| SLVT share | at most 35% of cells | 6.9% of cells | met (own check) |
| Four-state reset simulation | no control output unknown | passes, three runs | met (own check) |
| Mode-switch simulation, RTL | no phase < 555.5 ps, no lost or duplicated line | shortest phase 555.5 ps in 28 switches, 14,599 fills and 14,042 retire lines accounted | met (own check) |
| Mode-switch simulation, routed netlist with SDF on the mux path, SS and FF | as on the RTL | lines: 3,979 fills and 3,431 retire lines, none lost or duplicated. Pulses: steady high phases of `clk_fast` 554.7 ps (SS) and 554.4 ps (FF); no phase after the first reset shorter than these | lines met, pulses not met (own check) |
| Liberty models against the block's own timing | within 1% | worst 0.62% (25 ports, 3 modes, SS and FF) | met (own check) |
| Placed cells | about 50,000 | 52,041 placed, 61,190 at the end (4,931 hold buffers) | planned size; hold buffers on top |
| Power at TT, workload | reported | 150.0 mW (macros 128.0 mW) | reported |

The block is one flat level, so there is no hierarchy whose flat timing
needs its own check.

## RTL freeze

The RTL is frozen at commit de9734a, the last commit that changed `rtl/`.
From there on an RTL change needs a reason from a report, a review or a
failing test. The frozen netlist at 53% starting utilization gives a die of
207.144 x 290.25 um (60,123.5 um2) and a core of 204.984 x 288.09 um. Since
the freeze, synthesis maps the clock mux onto NAND2 gates and a NAND3
(`runs/mode-switch-routed.rst`), which the RTL does not see.

## What is closed and what is open

Closed: the interface and specification, the design review table, the two
Murphi models (`make model`, outside CI), the RTL with its reference model,
its twelve-run bench and the reset tests, the constraints of the three
modes, the flow from synthesis through placement, clock trees, a clock
trim between two routes, a scripted three-round ECO with a clock slew stage
after it, the final files, the GDS and the hand-off views
(`make views`, described in `doc/integration.rst`), and the project's own
checks (scan shift, four-state reset, mode switch on the RTL and on the
routed netlist, SLVT share, clock skew and insertion, floorplan and routed
layout, Liberty models against the block), each seen to fail on a bad input
(`make own-checks-bad`). Setup and hold close in every mode at SS, TT and FF
in the signoff command, the static drop is 1.65% on VDD and 1.62% on VSS, and
the layout has no routing or DRC marker.

Open, each in `signoff/pending` with its figure:

- The `clk_core` insertion at SS (`runs/cts-12.rst`), after four attempts.
  Wire: double spacing, then clock nets on M6 and M7 alone, took release
  1.0's tree from 409 to 390 ps. Levels: gate taps that drive their clock
  gates directly, with the leaves balanced from the trunk, gave 392 ps and
  96 ps routed. A landscape outline was reviewed (`doc/design_review.rst`,
  L1 to L6) and built to the tree stage, where it cost 83 ps of placed setup
  on the fill and `ret_ready` paths, so it was not routed. A clock trim
  between two routes, on the first route's extracted latencies, now gives
  359 ps and 73 ps: the skew passes at every corner, and the insertion is
  9 ps over in 400g and 19 ps over in shift. The final route moved a south
  H-tree net by 17 ps against the first route, so the 233 late sinks, all
  in the south half, keep delay buffers that the trim would have taken
  out. The north half ends at 347 ps with none above it, so shift needs
  shorter paths as well.
- The pulse check of the routed mode-switch run: every steady high phase of
  `clk_fast` at the mux output is 0.8 ps (SS) and 1.1 ps (FF) short of
  555.5 ps, from the remaining difference between the rising and falling
  delays of the mux path. No phase at a switch is shorter than the steady
  ones. Any such difference leaves one phase under the source's half
  period, and no choice of the kit's cell sizes for the mux path brought it
  under 0.5 ps at both corners.
- Two bench items (a ring reset shorter than specified, and one mutant
  draw).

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
| `tests/` | CI checks, the floorplan check, own checks, unit benches, test cases |
| `runs/` | run table and run records |

## Running

The test command, which CI runs through `.ci/run`, is

    make test

It runs `signoff run signoff/isonoe_rpf.toml --only
lock,design,bench,coverage,mutants`, the flow through placement (`make
place`), the early sign-off on the placed database and the floorplan check,
and ends with a line `N passed, M failed`. It took 17 minutes on four threads
at commit 40e0bd5, with other runs sharing the machine. The full run, outside CI, is

    make signoff

which rebuilds every stage to GDS and the views, runs `signoff run
signoff/isonoe_rpf.toml` in every mode and corner, the clock tree report
and the floorplan check on the routed layout (`make check-clocks-final`,
`make check-floorplan-final`), the Liberty check and the own checks (`make
own-checks`, `make own-checks-bad`). From an empty build folder it took
3 hours 3 minutes, with other runs sharing the machine, on eight threads (route-12-7), before the layout was routed twice. Each route takes about 46 minutes on eight threads (route-12-13). Stage targets: `make synth
floorplan place cts-tree cts route eco final gds views` (`route` runs the first route, the clock trim and the final route), with `make
check-floorplan`, `make check-tree`, `make check-clocks`, `make report-hold`
and `make report-modes` to judge a stage. Also `make model` (rumur), `make
bench` and `tests/run_unit_tests.sh` (unit benches of the periphery).

`build/` holds every result and is rebuilt from the committed files. Point
it at a cache folder if you like (`ln -s /var/cache/isonoe-build build`).

## Tools

The machine's `signoff` command is the project's sign-off, and only SIGNOFF
PASS counts as signed off. The flow uses Yosys (with `read_slang`), OpenROAD,
Verilator, Icarus Verilog, KLayout and rumur (Debian's package), with the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.
