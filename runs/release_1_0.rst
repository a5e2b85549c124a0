===========
Release 1.0
===========

The release run is made on a clean checkout of the release commit, in this
order: make layout, make signoff SIGNOFF_FLAGS=--record, make handoff and
signoff run signoff/prach_analyzer.toml --release. Its figures are entered
here once it has run.
