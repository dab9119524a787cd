# Rawlins-CW cell writer

Rawlins-CW (`cell_writer`) is the enqueue cell writer of one egress quarter of
a 51.2 Tb/s traffic manager. In each cycle it takes up to eight cells on eight
valid/ready lanes, links each one into one of 256 queues built as linked lists
of four-cell blocks, and writes it to one of 16 buffer banks outside the block.
Queue state lives in eight tail banks, free blocks arrive from the dequeue side
through an asynchronous prefetch queue in two SRAMs, and a link record leaves
for every new block. The block is one flat ASAP7 layout with ten SRAM macros,
built for 900 MHz at SS (0.63 V, 100 C); a timing ECO later takes it to 935 MHz.

![Routed layout of cell_writer](doc/images/cell_writer_routed.png)

The design is **not signed off**. The table and the pending list below give
what is met and what is still open.

## Targets and results

Figures come from the runs named in the last column; their records are in
`runs/`. Whole sign-off run `signoff-01` judged the layout of run `final-03`
(RTL commit `bcab52b`). Timing and power figures that rest on the fake SRAM
views, which are typical only, are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `clk_core`, base | 900 MHz (1.111 ns), setup at SS with 5% OCV, hold at SS and FF | met: sign-off slack passed in both modes at every corner (36 items); flow report +24.2 ps setup at SS | signoff-01, final-03 |
| `clk_dq` | 800 MHz (1.25 ns) | met in the same checks | signoff-01 |
| `clk_core`, ECO | 935 MHz (1.0695 ns) | not run; placement estimate -17.6 ps on the first full RTL | place-01 |
| Throughput, eight-cell bursts | at least 7.0 cells a cycle | 7.409 | bench `workload`, depth study |
| Throughput, eight queues in eight tail banks | 8 cells a cycle | 8.000 | bench `banks8` |
| Lane to bank write | at most 10 cycles | 8 | bench `banks8` |
| Bank queue depth | 1 to 4, nearest 50,000 cells among those that meet throughput | 1 | depth study |
| Cells | about 50,000 (plan), ceiling 100,000 | 79,169 after synthesis, 99,800 after layout | depth study, final-06 |
| Vt mix | SLVT at most 25% of cells | 6.0% | check_targets.py on final-06 |
| Floorplan | near 1.5:1, 46% starting utilization | 148.608 x 222.480 um (1.497:1), 46.2% | check_targets.py on final-06 |
| Signal layers | M1 to M7, supply on M8 and M9 | met (sign-off routing) | signoff-01 |
| M7 reservation | a third of the tracks | 33.07% (768 of 2,322), 6 tracks short | check_targets.py on final-06 |
| Static IR drop | at most 2.5% a rail | **6.34% VDD, 5.59% VSS** at the tail banks; 1.7% at cells (estimate) | signoff-01 |
| Clock skew (plan) | under 40 ps at SS | 44.2 ps with SRAM clocks, 25.0 ps between registers | check_targets.py, final-06 |
| Scan | full scan, one clock a chain | 18,058 flops on 16 chains; shift simulation passes on every chain | scan-shift on the placed and tree databases |
| DRC, LVS | no class of error beyond a stock block's | passed | signoff-01 |
| Equivalence | netlists equal to the RTL | passed (equiv, rtl); placed netlist proved in CI | signoff-01, CI |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | passed; one survivor left, which changes no output | signoff-01 |

## Status

The RTL is frozen at commit `bcab52b` (bank queue depth 1). From here on an
RTL change needs a reason from a report, a review or a failing test. The
floorplan outline is fixed at 148.608 x 222.480 um with a core margin of
1.08 um.

Whole sign-off run `signoff-01` (record `runs/signoff-01.rst`) failed one
check, now listed in `signoff/pending` with its figure:

- `ir`: static drop 6.34% on VDD and 5.59% on VSS at the tail banks' supply
  pins, against 2.5%.

Its checks `clocks`, `sdc`, `constrained`, `exceptions`, `goals` and `record`
had not finished when this was written, so no verdict line of that run is
quoted here. CI's early run judges `sdc`, `constrained` and `exceptions` on
the placed design at every landing.

The project's own checks that miss a target stand in `signoff/pending` under
keys without a colon: clock skew including the SRAM clock pins (44.2 ps),
the M7 reservation (6 tracks short of a third), and the 935 MHz revision,
which has not been built.

Open beyond the pending list:

- The timing ECO to 935 MHz, its sign-off configuration and the hand-off of
  that revision have not been started.
- The committed layout scripts build run `final-06`, which differs from the
  `final-03` layout that `signoff-01` judged only in the SRAM clock branches and a layout-only
  input hold margin. On `final-06`, sign-off's `slack`, `electrical` and
  `clocks` checks passed (setup +13.3 ps at SS, hold +7.8 ps at FF, clock
  skew 24.7 ps, port skew 14.0 ps; record `runs/final-06-base-database.rst`),
  but no whole sign-off run has judged it.
- The protocol models were written alongside the RTL, not before it.
- The testbench supplies every block pointer once and never recycles blocks,
  so the dequeue side's obligation to keep a queue's last block is covered
  by the link-record model alone.

## Working with the repository

You need these tools on the path:

- `signoff`, the project's sign-off command. Only its `SIGNOFF PASS` counts as
  signed off.
- The synthesis, layout, simulation and equivalence tools that `tools/README.rst`
  names, with their versions and the step each one runs. Everything that names
  them lives in `tools/`.
- OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD,
  Verilator, KLayout, and rumur (Debian package) for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | The test command that CI runs: sign-off's source checks (lock, design, bench, coverage, mutants), synthesis through placement, the equivalence proof of the placed netlist, sign-off's early run on the placed DEF, and the floorplan check |
| `make bench` | The testbench's eleven runs on the RTL |
| `make model` | The two Murphi protocol models (outside CI) |
| `make synth floorplan place cts route final` | The layout flow, stage by stage; a stage runs again only when its inputs' content changes |
| `make checks` | Equivalence, scan shift through every chain, four-state reset simulation, and the targets that sign-off does not measure |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC under `build/handoff/` |
| `make signoff` | Every stage to GDS, then the whole sign-off run |

`build/` holds every result and is never committed. The design is flat, so no
separate flat timing across a hierarchy is needed: sign-off's timing is already
flat.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/macros/` has the SRAM behavioural models |
| `tb/`, `tests/` | Testbench and reference model; small benches for the own checks |
| `model/` | Murphi models of the tail-state pipeline and the link records |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Floorplan, power grid, scan, clock tree and report scripts, and the flow settings |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configuration, the specification's locked limits, and the pending list |
| `scripts/` | Own checks and the depth study |
| `doc/` | Specification, interface specification, integration notes, design review, protocol models |
| `runs/` | Table of runs (`runs/runs.csv`) and a record of each deciding run |
