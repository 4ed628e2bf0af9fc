==================================================
top-signoff-3: third whole top sign-off, stopped
==================================================

The third whole run, ``signoff run signoff/biak_idw.toml -j 4 --record``,
started on the top of record top-layout-2, built on the tile's views and GDS
of 05:56. Within its first three minutes the tile's flow began to write new
views and a new GDS (06:53), followed by a whole tile run, and the top's run
ended from outside after passing lock, with no verdict and no row in
runs/signoff.csv.

A top built on one set of the tile's views cannot pass the levels check
against a tile run on another, so the top was rebuilt on the views of 06:53
before it was judged again.
