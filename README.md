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

## Targets and results

The table below gives each target of the specification against the latest
measured figure and the run that gave it. Figures come from commit
`HEAD` of this README unless a run names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS +15.4 ps (partition, ideal clock) | bank-place-3 |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,494 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, limit 52,000 | 41,636 placed | bank-place-3 |
| Top own cells | planned 17,000, limit 34,000 | 27,242 synthesized, 31,077 placed | top-place-3 |
| Partition utilization | 54% within 2 points, routed | 50.1% placed, 53.8% estimated routed | bank-place-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-place-3 |
| Top outline | about 1.6:1, channels at most 12 um | planned 670 x 416 um, 10 um channels | not yet placed |
| Scan chains | at most 2,500 flops | 1,925 to 1,926 (partition) | bank-place-3 |
| SLVT share | at most 35% per level | 0% (placement uses LVT only) | bank-place-3 |
| Coverage | 90% lines and branches | 99.5% lines, 99.0% branches | signoff coverage |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 20 of 20 | mutants2 |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| Setup and hold, flat, SS and FF | no violation | not run | |

## Status

Closed: the specification and interface, the reference model and its cases,
the full RTL of both levels, the self-checking testbench (twelve runs passing
at both levels), the bank latency measurement, constraints for both modes,
and the flow through detailed placement at both levels.

Open:

- The top's query port missed its 320 ps budget at placement (top-place-3,
  -112.9 ps); the port registers are being moved to the pins.
- Clock trees, routing, GDS, views, IR drop and the full sign-off runs of
  both levels have not been run yet. No level is signed off.
- Flat timing across both levels, the scan flush simulation and the
  four-state reset simulation have not been run on a final netlist.
- Four mutants survive (runs/mutants.rst).

## Using the repository

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed cases equal freshly
generated ones, runs the testbench at both levels, the mutant run, the bank
latency script, the flow of the partition through placement with its
floorplan check, and the early sign-off of both levels. Other targets:
`make bench`, `make mutants`, `make coverage`, `make bank-place`,
and `make top-place`.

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
