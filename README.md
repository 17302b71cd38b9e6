# Point Grouping Engine

The point grouping engine is the point-neighbourhood grouping block of an
automotive lidar perception SoC, implemented in ASAP7 at 1.0 GHz. It stores a
frame of up to 8,192 points in eight banks, finds for each query the first K
points within a radius in a fixed walk over the 27 voxels around it, passes
each through a 16x15 INT8 layer and max-pools them into one 16-channel row.
Eight hardened partitions (`pge_bank`, five SRAMs each) sit around a top level
(`pge_top`) that holds the packet decoder, the query dispatcher, an 8x8
crossbar and the output collector.

![Placed partition](runs/pge_bank_placed.png)

*Placed `pge_bank` (run bank-place-3), 160 x 158 um: SRAMs in grey along the
north edge, the store in blue, the probe green, the MAC array red, pooling
orange, weights and lane control olive, pin registers along the south edge.*

![Placed top](runs/pge_top_placed.png)

*Placed `pge_top` (placement of top-route-1, worst setup +44.3 ps at SS), 670 x
417 um: the eight partitions in blue, the crossbar red, the collector orange,
the decoder green, the dispatcher purple and the query port registers cyan at
the north edge of the centre channel.*

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Run names are those of runs/runs.rst; the
partition figures come from its whole sign-off run at commit `0839441`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | signoff pge_bank (bank-route-2) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL: clocks, electrical, slack, routing, record | build/signoff/top_full |
| Setup, partition, SS | no violation at 1.0 GHz | +39.2 ps, extracted | bank-route-2 |
| Hold, partition, FF | no violation | +0.9 ps, extracted | bank-route-2 |
| Setup, top, SS | no violation at 1.0 GHz | -28.5 ps extracted (+44.3 ps placed) | build/signoff/top_full |
| Flat setup and hold, SS and FF | no violation | not run | |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,494 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, bound 52,000 | 49,555 routed | bank-route-2 |
| Top own cells | planned 17,000, bound 34,000 | 26,672 synthesized, 36,789 after the clock tree | top-route-1 |
| Partition utilization | 54% within 2 points, routed | 53.27% | bank-route-2 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-2 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10 um channels | scripts/check_top_outline.py on top-route-1 |
| Scan chains | at most 2,500 flops | 1,925 and 1,926 per partition chain, flushed | scripts/scan_flush.sh on bank-route-1 |
| SLVT share | at most 35% per level | 0.3% partition, 0% top | bank-route-2, top-route-1 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top | bank-route-2, build/signoff/top_full |
| Clock slew at TT | at most 60 ps | 25.9 ps partition | bank-route-2 |
| Coverage | 90% lines and branches | 99.5% lines, 99.0% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | mutants2 |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | scripts/four_state.sh |

## Status

The engine is not signed off. Closed: the specification and interface, the
reference model and its cases, the RTL of both levels, the self-checking
testbench (twelve runs at both levels), mutants and coverage, the bank
latency measurement, constraints for both modes with partition budgets
derived from the placed top, and the partition from RTL to GDS with its
views and a whole sign-off run (SIGNOFF PASS for `pge_bank`).

Open, each with its figure in signoff/pending:

- The top reached GDS and a whole sign-off run (build/signoff/top_full),
  which fails: one register's clock slew of 252 ps and port skew of 50.1 ps
  at FF, 125 slew misses on long south-channel repeater chains, setup
  -28.5 ps at SS into the group skid buffer's clock gate, hold -17.9 ps at FF
  on partition-to-crossbar paths, and 2 router markers from edge-rail vias
  added after routing. IR drop (2.27%), DRC and LVS pass. The databases of
  that run were partly built by hand from the same scripts, so `make` does
  not yet reproduce them exactly.
- Flat timing across both levels (scripts/flat_timing.tcl) has not been run
  on the final netlists.
- The partition's hold slack at FF is +0.9 ps, less than the 4 to 6 ps that
  flat timing is known to lose against a block timed alone.
- Four mutants survive (runs/mutants.rst), and the partition draws 44.9 mW
  against the plan's 24 mW.
- RTL freeze is not declared: the group port's clock-gate enable path may
  still call for an RTL register.

## Using the repository

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed cases equal freshly
generated ones, runs the testbench at both levels, the mutant run, the bank
latency script, the flow of the partition through placement with its
floorplan check, and the early sign-off of both levels. Other targets:
`make bench`, `make mutants`, `make coverage`, the flow stages
(`make bank-place`, `bank-final`, `bank-views`, `top-place`, `top-route`),
`make flat-timing`, and `make signoff`, which rebuilds every level to GDS
and runs the sign-off command at both levels and the project's own checks.

Tools needed, all installed on the build machine and not by this repository:
the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as
signed off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform,
Yosys with read_slang, Verilator, Icarus Verilog, KLayout and Python 3.
`.ci/run` installs make, rsync and pytest.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | The self-checking testbench |
| `model/` | The Python reference model and the case generator |
| `tests/` | Generated cases, own benches and simulation models |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | Own checks: latency, floorplan, pictures |
| `signoff/` | Sign-off configuration, the locked limits and pending items |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Run table, run records and layout pictures |
