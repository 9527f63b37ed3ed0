# Developing rupa

## Build folder

Every stage writes under `build/`, which a clean checkout does not have. On a
development machine `build` is a link, made by hand and never committed, to a
folder in a cache that survives the checkout:

    mkdir -p /var/cache/rupa/r22
    ln -s /var/cache/rupa/r22 build

A release run and CI start from an empty `build/` of their own. Give each run
its own folder and its own worktree (`git worktree add`), so that runs can
proceed side by side.

## Stages

`make flow-gds` runs the stages below. Each saves its database in `build/rupa/`
and is redone only when the content of its inputs changes, as stamped in
`build/rupa/STAGE.inputs` (the Makefile lists each stage's inputs, from
synthesis to the final and GDS stages).

| Stage | Target | Saves | Time (r22 on 8 threads; r24, r28, r30 to r36 on 12; r39 on 12 on a machine about 2.3 times slower) | Peak memory |
|---|---|---|---|---|
| synthesis | `flow-synth` | synth.v, synth.odb | 3.6 to 10 min (r24: 9.1; r27 and r28, across the hierarchy: 3.6 and 4.3; r39: 10.6) | 1.2 GB |
| floorplan | `flow-floorplan` | floorplan.odb | 1.8 to 6 min (r24: 3.1; r27: 1.8; r28: 2.0; r39: 4.6) | 1.3 GB |
| placement | `flow-place` | placed.odb | 32 to 47 min on 8 threads, 33 on 12 (r24), 16 (r28), 38 (r39) | 2.5 GB |
| clock tree | `flow-cts` | cts.odb | 10 to 30 min (r24: 28; r28: 10; r31: 18.6 and r32: 15.8 and r33: 15.9 with the SRAM buffers' flavour step; r35: 19.5 beside a sign-off run; r36: 20.1 beside r37's tree; r39: 39.4) | 2.8 GB |
| global route | `flow-grt` | grt.odb | 12 to 43 min (r24: 43; r28: 12; r31: 13.6; r32: 10.9; r33: 11.2 with the long-wire repeaters; r35: 14.8 beside a sign-off run; r36: 14.6 beside r37's global route; r39: 33.6) | 4.2 GB |
| detailed route | `flow-route` | route.odb | 2.2 to 2.6 h on 8 threads; 1.65 h on 12 (r24: no marker after 5 passes); 38 to 43 min on 12 (r28, r29, r30: no marker after 7 passes), 61 min (r31: 7 passes, machine shared), 39 min (r32: 7 passes), 39 min (r33: 5 passes), 45 min (r35: 5 passes), 39 min (r36: 5 passes), 98 min (r39: 7 passes) | 37.3 to 40.4 GB |
| ECO repair | `flow-eco` | eco.odb | extraction, then threshold-voltage swaps of data cells and clock buffers, no router: 5 min on r24, 2.4 min on r28, 3.6 min on r30, 4.6 min on r31, 3.2 min on r32, 3.5 min on r33, 3.2 min on r35, 4.1 min on r36, 8.7 min on r39 (12 threads), 25 min on r22's database (4 threads) | 4.0 GB |
| ECO hold buffers | `flow-eco-buffer` | eco_buffer.odb | extraction and timing; only where the swaps left a hold path under 8 ps: hold buffers, then the changed nets alone through the incremental global route and the detailed router. With nothing under the target: 2.1 min on r33's database, 6.8 min on r39's, which it writes back byte for byte; with one buffer: 20.6 min on r31's (r34), 10 of them in the router's whole-die pass; with 52 buffers at a 12 ps target on r36's (r38): 19 markers left after two router runs, 57 min, and the stage stops (FLW-0944) | 3.0 GB; 40 to 42 GB when the router runs, so nothing else may run beside it |
| final views | `flow-final` | final.odb, .v, .spef, .sdc | 1.5 min | 1.1 GB |
| GDS | `flow-gds` | final.gds | 0.5 min | |

The thread count is fixed at 12 in flow/flow.mk, so that a run repeats exactly
(runs up to r23 used 8).

The ECO stage can be judged before routing: run flow/eco.tcl through the flow's
`run` target with `RUPA_ECO_TRIAL=1` and a results folder that holds
5_1_grt.odb; it then times the global route's parasitics and writes only
reports/5_route_eco_trial.rpt. Its estimate of setup on long paths is
pessimistic (r24: -66 ps there, +22 ps after extraction). A change to the
stage alone can also be tried on a finished run's routed database: copy
5_route.odb and 5_route.sdc into the results folder of a scratch build and
run the stage there through the same `run` target (runs/r30_full_run.rst).
The buffer stage can be tried the same way on a finished run's swapped
database: copy 5_route_eco.odb and 5_route.sdc into a scratch results folder
and run flow/eco_buffer.tcl through the `run` target;
`RUPA_ECO_BUFFER_INPUT=5_route.odb` points it at a database that the swaps
have not touched (runs/r34_hold_buffer_eco.rst).
`scripts/trial_eco_buffer.sh SOURCE SCRATCH TARGET_PS` does this for a
finished run's swapped database, with the step's hold target changed in a
copy of its script (runs/r38_buffer_step_12ps.rst).
A change to a make variable of a later stage (a margin, say) can be tried
from a finished run's earlier stages: in a worktree of its own, with `build`
linked to an empty folder, `scripts/trial_seed.sh SOURCE STAGE` copies the
source run's databases, content stamps and flow folders up to STAGE and
stops if this checkout's stamped inputs differ from the source's; then, for
example, `make HOLD_SLACK_MARGIN=10 flow-grt` redoes only the clock tree and
global route (runs/r37_cts_hold_margin.rst). `openroad -python -exit
scripts/hold_buffers.py DATABASE` counts a database's hold buffers, their
area and the pins that their chains feed.
Detailed routing, and the buffer stage whenever it routes, needs most of the
machine's memory, so only one run can route at a time. Judge a change at placement or global route, and route only with
no overflow and timing nearly met.

## Checks

| Command | Use |
|---|---|
| `make test` | what CI runs, 16 to 20 minutes on a quiet machine of the earlier kind (068c7bc from a clean clone with an empty home folder: 20 min 9 s, 8 of 8 steps; cd44373: 19 min 51 s; 25 to 28 beside a full, sign-off or ECO run). On the present machine, about 2.3 times slower, beside a full run's routing: d0795fe 45 min 18 s, a0d1eb9 28 min 24 s, once the landing placement skipped design repair; its placement step (synthesis, floorplan, placement) is the longest, 1,553 s |
| `make signoff` | every stage, `signoff run signoff/rupa.toml --release` and the project's own checks; the release bars fail any open item, so a run with a pending row ends in failure, and compare the main figures with the committed record (runs/signoff.csv, within 2%) |
| `signoff run signoff/rupa.toml --only GROUP --out DIR` | one group while working; each run empties its folder, so give it its own |
| `make record` | a whole sign-off run with `--record`, which renews runs/signoff.csv, to be committed; the tool refuses `--record` together with `--release` |
| `make views` | hand-off views in build/views from the final database and sign-off's parasitics, checked by scripts/check_views.py; `-o build/rupa/final.gds` keeps make from redoing the stages of a finished run |

A failing `signoff` item that is not yet fixed stands in signoff/pending with
its figure. The project's own checks (scripts/own_checks.sh) use keys without
a colon there.

## Run records

Each run gets a row in runs/index.rst. A run that decided something also gets
a record in runs/ with the tool's own lines, the cause, the fix and the
figures before and after. Figures in the README name their run.

## Layout picture

The README's picture is made from a final database by scripts/layout_image.tcl
in OpenROAD's GUI under a virtual display (Debian's xvfb package):

    ODB=build/rupa/final.odb PNG=runs/images/rNN_overview.png MODE=overview WIDTH=900 \
      HILITE="u_ingress u_sig u_fft u_power u_grid u_output u_config" \
      xvfb-run -a openroad -gui -no_init scripts/layout_image.tcl
