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

*Routed `pge_top` (top-route-3, cells only), 670 x 417 um: the eight
partitions in blue, the crossbar red, the collector orange, the decoder
green, the dispatcher purple, the query port registers cyan at the north edge
of the centre channel, and repair and hold buffers grey.*

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. Run names are those of runs/runs.rst. The
partition's figures come from its whole sign-off run at commit `0524556`
(bank-route-3); bank-route-4 rebuilt it at `7d10d7e` with the same final
report. The top's whole sign-off figures come from top-route-2, built by make
at `66fdd65` with `TOP_ECO=0` and signed off at `4b05eb2`; the later
top-route-3, built at `074a0b0`, has figures from its own final stage and
checks only, since its sign-off run ended with its machine. The fourth pass,
top-route-5 (commit `3ff11d1`), reached its final stage at the end of this
session; its final-stage figures stand in the rows that name it, and it has
no sign-off run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS | bank-route-3 |
| Top sign-off | SIGNOFF PASS | not signed off: slack, clocks, electrical, routing and record open, DRC not run (top-route-2); top-route-3 has no sign-off run | top-route-2 |
| Setup, partition, SS | no violation at 1.0 GHz | +37.3 ps, extracted | bank-route-3 |
| Hold, partition, SS / TT / FF | no violation | +35.5 / +25.0 / +13.6 ps | bank-route-3 |
| Setup, top, SS | no violation at 1.0 GHz | -14.1 ps from `scan_in[16]`, total -16.0 ps, the final stage's extraction (top-route-3: -0.5 ps; -48.1 ps at sign-off of top-route-2) | top-route-5 |
| Hold, top, FF | no violation | +2.8 ps, final stage's extraction (+3.3 ps at SS) | top-route-5 |
| Flat setup and hold, SS and FF | no violation | func: setup -15.0 ps and hold -5.5 ps at SS, hold -1.7 ps at FF; shift: hold -5.5 ps at SS, -1.7 ps at FF | flat-3 (runs/flat_timing.rst) |
| Lane throughput | at most 1.05 x 240/MACs cycles per neighbour | 30.995 at 8 MACs (ratio 1.033) | signoff bench, workload |
| MACs per lane | 8 to 24, nearest 26,000 partition cells | 8 (42,489 synthesized cells) | bank_outline.rst |
| Bank read latency | at most 8 cycles, equal for all banks | 8 for all eight | scripts/bank_latency.sh |
| Partition cells | planned 26,000, synthesized bound 52,000 | 42,489 synthesized, 56,354 routed | bank-route-3 |
| Top own cells | planned 17,000 | 23,976 synthesized (sign-off bound 51,000), 49,433 routed, taps and fill aside | top-route-3 |
| Partition utilization | 54% within 2 points, routed | 55.28% | bank-route-3 |
| Partition aspect | at most 1.5 | 1.01 (160.1 x 158.2 um) | bank-route-3 |
| Top outline | about 1.6:1, channels at most 12 um | 670.4 x 416.6 um (1.61:1), 10 um channels | scripts/check_top_outline.py |
| Scan chains | at most 2,500 flops | 36 top chains of 1,840 to 1,926 flops and 4 per partition of 1,925 and 1,926, all flushed | scripts/scan_flush.sh on top-route-3 and bank-route-3 |
| SLVT share | at most 35% per level | 0.3% partition, 0.10% top (53 of 54,526 cells) | bank-route-3, top-route-5 |
| Static IR drop | 0.5% partition, 2.5% top | 0.313% partition, 2.27% top | bank-route-3, top-route-2 |
| Clock slew at TT | at most 60 ps | 25.7 ps partition, 94.9 ps at one crossbar register top | bank-route-3, top-route-2 |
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

The top's last whole sign-off run is that of top-route-2 (build/signoff/
top_route2), made without its ECO round and without the DRC check. It
fails in slack (setup -48.1 ps at `scan_out[30]`, hold -32.6 ps at FF into
`u_crossbar/rsp_data[1]`), clocks (port skew 57.2 ps, clock slew 94.9 ps at
TT), electrical (103 pins over the 320 ps slew limit), routing (2 M4
markers at `scan_in[15]`) and record; IR drop (2.27%), LVS, equivalence,
gate-level simulation and crossings pass.

The third pass (top-route-3, commit `074a0b0`, runs/top_signoff.rst) fixed
the partition's timing views, which had been written without wire
parasitics, and added an ECO round and SLVT swaps in the final stage. Its
final stage read setup -0.5 ps at SS (`scan_in[32]` into `u_decoder`) and
hold +5.8 ps at SS and +10.9 ps at FF with extraction, its detailed routing
left no marker, and its scan flush, outline check and SLVT share (0.24%)
passed. Flat timing on it (flat-3) reads setup -15.0 ps on port inputs and
hold -5.5 ps from `u_bank_3` into `u_crossbar/rsp_data` at SS. Its sign-off
run ended when the machine was replaced, with its build, and was not
repeated.

On the new machine the top was placed again (top-route-4), and its clock
tree stage was ended twice in a loop that timed the whole design once per
port register, after more than 95 minutes by the last stop and after 52
minutes by hand; the loop now works in rounds. The fourth pass
(top-route-5, runs/top_signoff.rst section 8) continued from that
placement: its detailed routing left no marker, and its routed, extracted
database read setup -30.4 ps and hold -2.3 ps at SS and -13.2 ps at FF
before the ECO. Its ECO stage needed three runs on that database, which
found three faults in it: port registers moved onto a delay buffer's net,
a crash of the new hold buffer trim under incremental global routing
(the trim is kept, with its test, but no longer called), and delay buffers
on the clock gate of the SDC's port reference register, which moved every
port budget. The ECO now also applies the library's 320 ps slew limit to
the partitions' pins, which the views and the SDC leave without one, and
repairs the registers that capture from a partition with 10 ps more hold
uncertainty. The ECO's second detailed routing left no marker (4,653 s
for the stage), and the final stage read setup -14.1 ps at SS, on scan
inputs into `u_bank_4` and `u_bank_1`, after 53 SLVT swaps (-70.9 ps
before them), and hold +3.3 ps at SS and +2.8 ps at FF, with extraction.
Its GDS and bump list were written; its own checks other than the SLVT
share, flat timing and sign-off run were not run.

Reading the final stage again found that its SLVT swaps could take clock
buffers from the launch clock's part of a path. They now stop at the
launching register, and `make slvt-swap-test` checks them on the routed
partition (runs/top_signoff.rst).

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
