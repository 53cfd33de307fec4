ECO sources of releases 1.1 and 2.1, which later base layouts no longer need. They are
kept here outside the build and CI, and they run only at their release commits, where
`mk/eco.mk`, `signoff/isolation_unit_eco.toml` and the ECO scripts stand at the paths that
these copies name: `git checkout 6f92a0e` for release 1.1 or `git checkout 86856c5` for
release 2.1, then `make signoff` there (*Release notes of the isolation unit*).

| folder | release | files, with their path at the release commit |
|---|---|---|
| `release_1.1/` | 1.1, commit 6f92a0e | `eco/stream_error_pass.patch`, `flow/eco_stream_error_pass.tcl`, `mk/eco.mk`, `signoff/isolation_unit_eco.toml` |
| `release_2.1/` | 2.1, commit 86856c5 | `eco/candidates.py`, `eco/edit.py`, `eco/energy_zero.patch`, `eco/energy_zero_spares.tsv`, `eco/route.py`, `eco/route_keepouts.tsv`, `eco/timing.tcl`, `mk/eco.mk`, `signoff/isolation_unit_eco.toml`, `signoff/isolation_unit.common.toml` |
