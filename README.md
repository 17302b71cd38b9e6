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

![Routed top](runs/pge_top_routed.png)

*Routed `pge_top` (top-route-9, cells only), 670 x 417 um: the eight
partitions in blue, the crossbar red, the collector orange, the decoder
green, the dispatcher purple, the query port registers cyan at the north edge
of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Run names are those of runs/runs.rst. The
partition's figures come from its whole sign-off run at commit `0524556`
(bank-route-3); bank-route-4 rebuilt it at `7d10d7e` with the same final
report. The top's figures come from top-route-9, built by make at commit
`26c706c` and run through the whole sign-off command at commit `1bfe0fb`
(build/signoff/pge_top), and flat timing from flat-7 on top-route-9 and
bank-route-4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | bank-route-3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (whole run, 13 jobs, 6,508 s) | top-route-9 |
| Setup, partition, SS | no violation at 1.0 GHz | +37.3 ps, extracted | bank-route-3 |
| Hold, partition, SS / TT / FF | no violation | +35.5 / +25.0 / +13.6 ps | bank-route-3 |
| Setup, top, SS | no violation at 1.0 GHz | +5.8 ps at sign-off, `u_collector/count[1][7]` into `u_group_skid/out_data[69]` | top-route-9 |
| Hold, top, SS / TT / FF | no violation | +22.9 / +18.2 / +9.5 ps at sign-off, both modes | top-route-9 |
| Flat setup and hold, SS and FF | no violation | all four sessions pass: func SS setup +5.8 ps, hold +1.2 / +3.4 / +7.9 / +3.4 ps at func SS, func FF, shift SS, shift FF | flat-7 (runs/flat_timing.rst) |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,489 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, synthesized bound 52,000 | 42,489 synthesized, 56,354 routed | bank-route-3 |
| Top own cells | planned 17,000 | 27,314 synthesized (`synth_cells` of the sign-off run, bound 34,000), 54,825 routed, taps and fill aside | top-route-9 |
| Partition utilization | 54% within 2 points, routed | 55.28% | bank-route-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-3 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10 um channels | scripts/check_top_outline.py |
| Scan chains | at most 2,500 flops | 36 top chains of 1,840 to 1,926 flops and 4 per partition of 1,925 and 1,926, all flushed | scripts/scan_flush.sh on top-route-9 and bank-route-4 |
| SLVT share | at most 35% per level | 0.3% partition, 0.22% top (122 of 54,825 cells) | bank-route-3, top-route-9 |
| Port skew, top | port registers within 50 ps of the mean clock arrival | 45.1 ps at SS (`u_ingest_skid/out_data[121]`), 38.2 ps at TT and 37.0 ps at FF (`u_collector/lane_row_credit[3]`), none of 466 over | top-route-9 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top on each rail | bank-route-3, top-route-9 |
| Clock slew at TT | at most 60 ps | 25.7 ps partition, 48.2 ps top (`u_collector/lane_row_credit[3]`) | bank-route-3, top-route-9 |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches, no exclusion | CI at `0524556` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | mutants at `5151e37` |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | scripts/four_state.sh |

## Status

Both levels pass the sign-off command. The partition's whole run gives
SIGNOFF PASS (bank-route-3; the rebuild of bank-route-4 at `7d10d7e` gave
the same figures), and the top's whole run of top-route-9 at commit
`1bfe0fb` gives SIGNOFF PASS, with 29 checks passed, LVS, DRC and IR drop
among them. Both runs' figures are recorded in runs/signoff.csv, and
signoff/pending is empty. Flat timing closes at both corners and in both
modes (flat-7), and the scan flush, SLVT share and outline checks pass on
the same build. `make signoff` from a clean checkout has not been run at
this commit: the top was built stage by stage by make, which kept the late
ECO database of top-route-6, and the partition was kept from bank-route-4.
DRC reads 572 of the top's 2,856 windows of 10 um, as the sign-off command
samples them.

RTL freeze is declared at commit `5151e37`, whose change keeps the output
port's ready out of the skid buffer's clock gates (runs/top_signoff.rst).
Any later RTL change needs its reason from a report, a review or a failing
test.

top-route-9 (runs/top_signoff.rst sections 10 to 13) runs the final stage
of commit `26c706c` on the late ECO database of top-route-6. The late ECO
rebuilt six detoured scan chains into partitions, repaired hold against the
partition views' late arcs and repaired slew. The final stage repairs what
was left by swapping cells for twins of another Vt on the routed database,
so that no wire moves. One late port register gets an SLVT leaf buffer, 120
early ingest skid registers get RVT twins of 161 delay buffers, and 121
cells on paths under 5 ps of setup get SLVT twins. The stage also stops on
any net that has no wires. top-route-7 and top-route-8 used a late ECO that
moved port registers between clock leaves before incremental global
routing, which left two leaves unrouted. Flat timing found them (flat-6),
and that step was withdrawn.

Earlier passes (top-route-2 to top-route-5) and their faults are recorded
in runs/top_signoff.rst.

## Using the repository

The test command, which `.ci/run` calls, is:

    make ci

It runs the model's tests, checks that the committed cases equal freshly
generated ones, runs the testbench at both levels, the mutant and coverage
runs, the bank latency script, the four-state reset simulation, the flow of
the partition through placement with its floorplan check, scan flush and
SLVT share, and the early sign-off of both levels. Other targets:
`make bench`, `make mutants`, `make coverage`, the flow stages
(`make bank-place`, `bank-final`, `bank-views`, `top-place`, `top-route`,
`top-gds`, `top-views`; `TOP_ECO=0` takes the routed top to its final stage
without the ECO round), `make flat-timing`, `make slvt-swap-test`, `make hold-trim-test`, and
`make signoff`, which rebuilds every level to GDS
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
