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

*Routed `pge_top` (top-route-6, cells only), 670 x 417 um: the eight
partitions in blue, the crossbar red, the collector orange, the decoder
green, the dispatcher purple, the query port registers cyan at the north edge
of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Run names are those of runs/runs.rst. The
partition's figures come from its whole sign-off run at commit `0524556`
(bank-route-3); bank-route-4 rebuilt it at `7d10d7e` with the same final
report. The top's figures come from top-route-6, built by make and run
through the sign-off command at commit `887550b` (build/signoff/pge_top), and
flat timing from flat-5 on top-route-6 and bank-route-4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | bank-route-3 |
| Top sign-off | SIGNOFF PASS | not signed off: slack and clocks open, DRC unfinished when this stop landed; 22 checks pass, LVS and IR drop among them, and electrical and routing meet every item | top-route-6 |
| Setup, partition, SS | no violation at 1.0 GHz | +37.3 ps, extracted | bank-route-3 |
| Hold, partition, SS / TT / FF | no violation | +35.5 / +25.0 / +13.6 ps | bank-route-3 |
| Setup, top, SS | no violation at 1.0 GHz | -0.3 ps at sign-off, `scan_in[32]` into `u_decoder/load_data[54]`, 1 of 17,505 endpoints (+0.3 ps in the final stage) | top-route-6 |
| Hold, top, SS / FF | no violation | met at sign-off in both modes at SS, TT and FF; +19.4 / +9.5 ps in the final stage | top-route-6 |
| Flat setup and hold, SS and FF | no violation | func SS: setup -3.0 ps at `scan_in[32]`, hold +1.2 ps; func FF, shift SS and FF pass (hold +3.4, +7.9, +3.4 ps) | flat-5 (runs/flat_timing.rst) |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,489 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, synthesized bound 52,000 | 42,489 synthesized, 56,354 routed | bank-route-3 |
| Top own cells | planned 17,000 | 23,976 synthesized (sign-off bound 51,000), 54,825 routed, taps and fill aside | top-route-6 |
| Partition utilization | 54% within 2 points, routed | 55.28% | bank-route-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-3 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10 um channels | scripts/check_top_outline.py |
| Scan chains | at most 2,500 flops | 36 top chains of 1,840 to 1,926 flops and 4 per partition of 1,925 and 1,926, all flushed | scripts/scan_flush.sh on top-route-6 and bank-route-4 |
| SLVT share | at most 35% per level | 0.3% partition, 0.14% top (76 of 54,825 cells) | bank-route-3, top-route-6 |
| Port skew, top | port registers within 50 ps of the mean clock arrival | 53.1 ps at SS at `u_collector/lane_row_credit[3]`, 36 of 466 port registers over at SS, none at TT or FF | top-route-6 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top on each rail | bank-route-3, top-route-6 |
| Clock slew at TT | at most 60 ps | 25.7 ps partition; top passes at sign-off (50.2 ps on top-route-5) | bank-route-3, top-route-6 |
| Coverage | 90% lines and branches | 99.5% lines, 99.4% branches, no exclusion | CI at `0524556` |
| Mutants | 26 of 30, 14 of 20 control | 27 of 30, 20 of 20 | mutants at `5151e37` |
| Four-state reset | no unknown control output | 0 unknown samples in 1,000 cycles | scripts/four_state.sh |

## Status

The engine is not signed off. The partition is: its whole sign-off run gives
SIGNOFF PASS (bank-route-3, recorded in runs/signoff.csv), and the rebuild of
bank-route-4 at `7d10d7e` gave SIGNOFF PASS again with the same figures. The
top is not, and each of its misses stands in signoff/pending with its figure.

RTL freeze is declared at commit `5151e37`, whose change keeps the output
port's ready out of the skid buffer's clock gates (runs/top_signoff.rst).
Any later RTL change needs its reason from a report, a review or a failing
test.

The top's latest build is top-route-6 (runs/top_signoff.rst sections 9 to 11),
made at commit `887550b` from the ECO database of top-route-5 through a new
late ECO stage, which rebuilt six detoured scan chains into partitions,
repaired hold against the partition views' late arcs and repaired slew, and
through a final stage that now writes its DEF before extraction drops the
router's patches. Its whole sign-off run (build/signoff/pge_top, seven jobs)
had not finished its DRC when this stop landed. Of its other checks, 22 pass,
among them LVS, equivalence, gate-level simulation, crossings, power, IR drop
(2.27% on each rail), the grid, macros and the SDC. Electrical and routing
meet every item and fail only on their pending rows from top-route-2, which
are removed; top-route-5, whose DEF had lost its patches, had 44,615 routing
markers. Slack is open at -0.3 ps of setup at SS on `scan_in[32]` into
`u_decoder/load_data[54]` (hold met everywhere), and clocks at 53.1 ps of port
skew at SS (36 port registers over 50 ps). DRC had read 384 of 572 windows.
Flat timing (flat-5) misses only the same path, by 3.0 ps, and meets hold in
every session.

The flow at the head of main goes further than top-route-6: the late ECO also
moves or delays port registers more than 35 ps off the mean (205 ingest skid
and decoder registers get one BUFx2 each), and the final stage swaps paths
under 5 ps of setup to SLVT. Its build, top-route-7 (runs/top_signoff.rst
section 10), made with the late ECO of commit `071f4b9` (its build's copy
lacked that commit's fix to one comment), read setup +9.8 ps at SS in its
final stage, but hold -3.1 ps at FF on a scan shift path into an ingest skid
register behind a new delay buffer. Its GDS, own checks, flat timing and
sign-off run were not made before this stop landed.
`u_collector/lane_row_credit[3]`, 62 um from its leaf buffer at the east end
of the spine, is still 55 ps late at SS there, and needs a leaf of its own.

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
