r20: bench at 4 and 8 lanes
===========================

The RTL takes ``QUANT_LANES`` 2, 4 or 8 (specification, Units), and the design is built at 2. Sign-off's bench, mutant and coverage checks build the RTL as it stands, at 2 lanes, so the front end's level-word code for 4 lanes (``g_words``) and 8 lanes (``g_word_pairs``) ran in none of CI's checks. Only our own throughput script, outside CI, ran the workload at 8 lanes. A fault there passed every CI test: with the store of the second level word into the empty queue (``queue_data[0] <= level[7:4]`` in ``rtl/tsd_frontend.sv``) replaced by an empty statement, the second word of each pair is written from a stale queue entry at 8 lanes.

No RTL changed in this run. Commits e5485df (``tools/lanes_bench.sh --design``) and 8ee9944 (make rules).

The check
---------

``make bench-lanes`` runs every bench run of ``design.json`` at 4 and 8 lanes on the RTL (``tools/lanes_bench.sh --design``), and ``make eco-bench-lanes``, ``make grade-bench-lanes`` and ``make lowpower-bench-lanes`` run every bench run of each release's relocated ``design.json`` on its patched copy, at its own period (943 ps for releases 1.0 and 1.1, 800 ps for 1.3 and 1.4.1). CI runs all four: ``bench-lanes`` in the release chain, the others in ``eco-ci``, ``grade-ci`` and ``lowpower-ci``. Each passes every run at both lane counts, 11 runs a lane count for release 1.0 and 12 for the others, in 20 to 31 s on 8 threads with both builds.

``make bench-lanes-bad`` applies the fault above (``tests/cases/probes/queue_second_word.patch``) to a copy of the RTL and runs every bench run at 2 and 8 lanes. It passes only if all 11 runs pass at 2 lanes, as sign-off sees the RTL, and runs fail at 8 lanes with level beat lines. It gives::

    bench-lanes-bad: tests/cases/probes/queue_second_word.patch passes all 11 runs at 2 lanes and fails 11 at 8 lanes (132 level beat lines)
    FAIL cycle 17667: mb 0 level beat 2 (quadrant 0, word 1): expected 0012ffe7ff3e00b6, got 0000000000000000

The 8-lane runs print 132 level beat, 20 decision beat and 18 reconstruction beat lines. The demonstration itself fails on a patch that changes no logic (status 0, no run fails at 8 lanes) and on the context probe ``tests/cases/probes/ctx31_word8.patch``, which fails 2 of the 11 runs at 2 lanes already.

Probe of the 4- and 8-lane write code
-------------------------------------

Each of the 25 lines of ``rtl/tsd_frontend.sv`` at 047b967 from line 397 to 467 that holds a non-blocking assignment was replaced, one at a time, by an empty statement, and every bench run of ``design.json`` was run at 4 and 8 lanes on the copy::

    for n in $(awk 'NR>=397 && NR<=467 && /<=/ {print NR}' rtl/tsd_frontend.sv); do
      copy of rtl, tb, design.json and tests/cases in $d/src, then
      sed -i "${n}s/^\(\s*\).*/\1;/" $d/src/rtl/tsd_frontend.sv
      tools/lanes_bench.sh --source $d/src --lanes "4 8" --design design.json --out $d/b
    done

Eighteen are caught: each fails all 11 runs at its lane count, but 458 and 461 (``level_last`` and ``queue_last[0]`` of the empty queue), which fail 6. Seven survive every run at both lane counts:

.. list-table::
   :header-rows: 1

   * - line
     - statement
     - lanes
     - workload cycles a macroblock (274 without the change)
   * - 402
     - ``level_wen[s] <= 1'b0`` in reset
     - 4
     - 274
   * - 430
     - ``level_wen[s] <= 1'b0`` in reset
     - 8
     - 274
   * - 431
     - ``queue_count <= 2'd0`` in reset
     - 8
     - 274
   * - 410
     - ``level_last[s] <= block_end && step == 2'd3``
     - 4
     - 295
   * - 445
     - ``level_last[s] <= queue_last[0]``
     - 8
     - 289
   * - 449
     - ``queue_last <= {second_last, 1'b0}``
     - 8
     - 289
   * - 453
     - ``queue_last[0] <= queue_last[1]``
     - 8
     - 289

Lines 410, 445, 449 and 453 keep ``level_last`` low, so the counts of blocks written stay at zero and an estimator that walks the macroblock the front end is still on waits until the front end is done. The outputs and their order do not change; a macroblock takes 295 cycles at 4 lanes and 289 at 8 in place of 274, within the 320-cycle limit that the bench holds the workload to. The specification's workload table gives 274 cycles a macroblock at 8 lanes for releases 1.3 to 1.4.1 and no figure at 4 lanes; no check holds the workload to it, so these four survive. A check of the workload's cycles a macroblock against that table would catch 445, 449 and 453; it was not added here.

Lines 402, 430 and 431 leave the write enable and the queue count as they were through a reset. By reasoning, not by a run: a write enable left high writes level-memory words through the reset at the addresses and with the data that the reset pipeline presents, and a count left nonzero writes at most two queued words of the interrupted macroblock after it. All of these come before the next macroblock's start, which clears the counts of blocks written, and an estimator reads a block of a macroblock only once its count shows the block written or the front end is done with that macroblock, so every word it reads has been written again. We have not shown that no output can show them, and they stay listed.

CI
--

``.ci/run`` on a fresh clone of 8ee9944 with an empty build folder and no HOME, on 8 threads, with nothing else running but one 15-second bench run, passed in 718 s (12.0 minutes). The four lanes benches and the failing demonstration passed in it; 94 runs passed at 4 and 8 lanes.

Not run: sign-off and layout, since no RTL, constraint or flow file changed; the recorded figures of runs r10 to r19 stand.
