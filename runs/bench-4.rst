bench-4: runs for the writer's restart after an input error
===========================================================

After a sync error, or once an underrun check has found its symbol
incomplete, the writer of versions 1.0 to 1.3 and S3 enters a blocked
state and drops every sample until the flush that the error raises comes
back on the schedule bus. That flush passes the registered error output,
``pex_sched`` and the west schedule register, so it reaches the writer two
cycles after the writer saw the error. A ``comp_sym_start`` that transfers
in the one cycle between is neither part of the old stream nor taken as
sample 0, so the stream starts 270 samples later and a whole symbol
(5.8 ms of programme) is lost. After an underrun this is the start that
transfers ``N_STAGES`` + 4 cycles after the strobe of the check slot; one
cycle earlier the start raises a sync error, one cycle later it is taken.
No run of the bench sent a start in that cycle.

``v1_4/tb.patch`` adds the runs ``sync_restart`` and ``underrun_restart``
(*Calamine-PEX verification guide*, section *Version 1.4 and S3.1*). The
patch applies after ``eco/tb.patch`` and ``v1_2/tb.patch``, and after
``s3/tb.patch`` for three stages, and adds lines only.

Results
-------

Each run was made in Verilator through ``tools/sim.mk``, on the RTL of 1.3
and S3 with the patched bench, and on 1.4 and S3.1 (commit ``b375718``).

==========================  ==============  ==============  ==============  ==============
Run                         1.3             1.4             S3              S3.1
==========================  ==============  ==============  ==============  ==============
``sync_restart``            FAIL            PASS, 16.0 s    FAIL            PASS, 10.7 s
``underrun_restart``        FAIL at k = 9   PASS, 75.8 s    FAIL at k = 7   PASS, 54.9 s
==========================  ==============  ==============  ==============  ==============

On 1.3 the runs end::

   BENCH FAIL misplaced start: comp_ready still high after 541 samples from the start at t + 1, sample 541 from it transferred at t + 542
   BENCH FAIL k = 9: no valid polar sample from strobe 43211 to 51863, expected the first at strobe 51858, polar sample 8647 counted from strobe 43211

and on S3 the second reads ``k = 7`` and polar sample 8,645, the first
valid sample at three stages. In ``underrun_restart`` the steps k =
``N_STAGES`` + 2 and + 3 pass on 1.3 (SYNC and UNDERRUN, sample 0 at the
next start), STATUS reads UNDERRUN alone at k = ``N_STAGES`` + 4, and then
no valid sample comes, since the lost start makes the next, short symbol
symbol 0 and it underruns itself. Runs of single steps gave a pass on 1.3
for k = ``N_STAGES`` + 5 to + 9. The missing-start case of
``sync_restart`` fails on 1.3 in the same way as the misplaced start when
run alone.

On 1.4 ``sync_restart`` saw, in each of its first two cases, STATUS 0x2,
``comp_ready`` low after 541 samples and the first valid sample at 8,647;
in the third, the early strobe's flush met the flush of the sync error, the
start at t + 2 became sample 0 and STATUS read 0x6. ``underrun_restart``
saw STATUS 0x3 and sample 0 at the next start for k = 7 and 8, and STATUS
0x1 and sample 0 at the start at k for k = 9 to 14. The ten runs of 1.2's
bench and the crossing probes still pass on 1.4, and both new runs pass
in the four-state simulator (40.5 s and 186.4 s of CPU time).

Not covered
-----------

The early-strobe case also passes on 1.3, whose writer drops the start at
t + 1 in any case, so it holds the order of the two restarts and not the
repair. No run sends a sync error in the cycles before an underrun check
other than the starts at ``N_STAGES`` + 2 and + 3. ``underrun_restart``
simulates 89.2 ms against a watchdog of 95 ms.
