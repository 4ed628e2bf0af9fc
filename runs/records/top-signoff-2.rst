==================================================
top-signoff-2: second whole top sign-off, stopped
==================================================

The second whole run of ``signoff run signoff/biak_idw.toml -j 4`` started
on the database rebuilt after record top-signoff-1 (block scripts d841647):
the constant cache outputs held by case analysis in both modes, the unloaded
buffers taken out and the static crossing entry dropped. The run was ended
from outside after nine minutes, with no verdict, and its folder holds no
report.

Up to then it had passed lock, size, placement, structure, design,
crossings (11 of 11, without the static entry), equiv and lvs. Nothing else
was judged, and the figures of top-signoff-1 stand for the checks that it
did not reach.
