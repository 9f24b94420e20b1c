Clean-checkout run of the base, stopped by the memory limit (closure_6)
=======================================================================

Run closure_6 is ``make signoff SIGNOFF_ARGS=--record ROUTE_LOCK=/var/cache/thornback/dr.lock``
in a clone of commit 05e3106 under the project's parent folder, with an empty build folder
(a link to /var/cache), THREADS=4 and ROUTE_THREADS=8. It was meant to confirm run closure_5
with every stage built in one run. It has no sign-off result.

What it built
-------------

Synthesis, floorplan and grid came out byte for byte as in run c5 (the same md5 for
``1_synth.v``, ``2_floorplan.odb`` and ``3_pdn.odb``). Placement did not. Detailed placement's
mirroring step mirrored one cell fewer::

  c5          [INFO DPL-0020] Mirrored 37375 instances
              [INFO DPL-0022] HPWL after           487535.1 u
  closure_6   [INFO DPL-0020] Mirrored 37374 instances
              [INFO DPL-0022] HPWL after           487535.0 u

with the same content stamp for the stage's inputs, so the flow is not repeatable bit for bit
from placement on, and this run's layout would not have been closure_5's even had it finished.
The cause in the placer was not traced.

The tree stage ended at 04:57 and the route stage's global route and repair at 05:27. Its
detailed route was then held back (SIGSTOP) for 67 minutes while the kit-update successor's
detailed route ran, since two routes do not fit in memory together, and resumed at 06:34.

Why it stopped
--------------

At about 08:00, in the second detailed-route iteration (4,730 violations after the first), the
kernel's out-of-memory killer ended the router (``Killed process 15022 (openroad.bin)
... anon-rss:25357340kB``), and make stopped with ``Error 137``. Beside it ran the successor's
sign-off (about 9 GB) and the flow's timing reports of the successor (an extraction and three
timing sessions), which together passed the machine's 48 GB. Nothing in the design or the flow
caused it; the runs had been scheduled beside each other.

After the stop
--------------

The clone was fast-forwarded to 6d5a038, which changes no input of a base stage (make reported
no changed stamp), and ``make build/thornback/6_route.odb`` started the route stage again at
08:14, with the router's out-of-memory score raised so that a shortage would end it before the
successor's sign-off. Its global route and repair ran again, and its detailed route reached
its third iteration (``Start 2nd optimization iteration``). At about 09:48 the out-of-memory
killer ended it too (``Killed process 27089 ... anon-rss:25586060kB ... oom_score_adj:800``),
this time beside ``signoff run signoff/thornback_eco.toml --release``. A detailed route of this
block and a sign-off run together do not fit in the machine's memory, so the next clean run
must run its detailed routes with nothing beside them but light jobs.
