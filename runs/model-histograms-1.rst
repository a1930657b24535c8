Reference model against the histogram RTL
=========================================

The RTL of the histograms was frozen, so each fault below was a fault of the reference model, found where
a bench or a unit comparison placed a command in a cycle that the earlier cluster cases never reached.
The RTL agreed with the Kilkeel-CDR interface in every case. Each change regenerated the cluster's
cases with ``model/make_cluster_cases.py``, and apart from the new ``cluster_error_count.hex`` they came
out byte-identical.

Stop on a written ERROR_COUNT
-----------------------------

The reference model makes the compare on the registered sample count and count, as the RTL does, so
an engine whose count is written at or below its samples takes no further word and stops at the end
of the next cycle. Cluster run ``test=error_count`` (tests/cases/cluster_error_count.hex) writes the
count between bursts equal to one running engine's samples and below two others', and in mid-burst
below every engine's samples. It checks the running bits, the sample counts, ``SUMMARY`` and the
banks. The cluster's function checks at commit 13b7a45 (lock, design, bench, coverage and mutants)
give SIGNOFF PARTIAL with every check that ran passing: 11 of 11 bench runs, 99.1% of lines and
98.9% of branches, and 30 of 30 and 20 of 20 mutants. Against the model before the change, the run
gives 16 mismatches. The full sign-off and the release databases were not run again.

Commands at the edges of an error engine's run and clear
--------------------------------------------------------

The reference model ignores a start or clear command in the last cycle of a clear, the reset clear
included, as the RTL and the interface do, and its clearing bits read 1 during the reset clear.
``make test_hist_error`` drives ``cdr_hist_error`` alone (tb/cdr_hist_error_tb.sv) with random
words, commands, ``ERROR_COUNT`` writes and core resets, written with the model's state after each
cycle by model/make_hist_error_cases.py, and places commands in the cycle in which an engine stops
on its count and in the last cycle of a clear. It compares the running and clearing bits, the sample
counts and ``ERROR_COUNT`` in every cycle, and the four banks every 5,000 cycles and at the end. At
commit 272635f its three seeds of 50,000 cycles agree in every cycle, with 349 to 388 stops on the
count, 156 to 159 starts or clears in a stopping cycle and 210 to 226 in the last cycle of a clear
each, in 24 to 29 s on one thread with the build. Against the model before the change, seed 1 gives
97,825 mismatches, and 92,669 with only the last-cycle rule taken back. The cluster's cases came out
byte-identical, so its bench inputs are unchanged, and the bench passes on them (``signoff run
--only bench``, 15 of 15 items).

Commands and reads at the edges of the eye histogram's clears and swaps
-----------------------------------------------------------------------

The reference model clears both eye banks one bin per cycle after every core reset, as the RTL does,
so ``EYE_STATUS.clearing`` reads 1 during the reset clear and no word is taken in the slot of its
last cycle. A clear command or a bin read in the last cycle of any clear, the reset clear included,
finds the bank still clearing and is refused. Two more faults were found by the test and fixed: a
clear command in the cycle of a swap did not hold the swap back, and an ``EYE_OVERRUN`` write in a
cycle with a skipped word left 0, where the interface and the RTL give 1. ``make test_hist_eye``
drives ``cdr_hist_eye`` alone (tb/cdr_hist_eye_tb.sv) with random words, register writes and reads,
bin reads and writes, and core resets, written with the model's state after each cycle by
model/make_hist_eye_cases.py. It places clear commands in the last cycle of a clear and of the reset
clear and in the cycle of a swap, bin reads served in those cycles, a word in the slot of the reset
clear's last cycle, and ``EYE_OVERRUN`` writes in cycles with a skipped word. It compares the run,
ready, active, clearing and full bits, ``EYE_COUNT``, ``EYE_SAMPLES``, ``EYE_OVERRUN`` and every
response in every cycle, and both banks every 5,000 cycles outside a reset clear and at the end. At
commit 0bac8bc, its three seeds of 50,000 cycles agree in every cycle, with 80 to 85 swaps, 47 to 57
clears in a swap cycle, 50 to 58 in the last cycle of a clear, 3 to 6 in the last cycle of the reset
clear, 7 to 12 words in that cycle's slot, 20 to 29 bin reads served in the last cycle of a clear
and 610 to 708 ``EYE_OVERRUN`` writes with a skipped word each, in about 31 s on one thread with the
build. Against the model before the change, the seeds give 93,036 to 99,057 mismatches. With one
rule taken back, seed 1 gives 32 mismatches for the bin read in the last cycle of a clear, 1,129 for
the word in the reset clear's last slot, 3,365 for the clearing bit, 36,285 for the ``EYE_OVERRUN``
write, 58,924 for the clear in a swap cycle and 66,928 for the clear command in the last cycle of a
clear. The test leaves out the top's local bus and the ring, counts near saturation at 2**32 - 1,
and the banks during a reset clear, since the RTL still writes the bin of a clear under way in a
cycle with the core reset, which the model skips, and no read can see it. Register read data is
compared with the model's state at the start of the read's cycle, as the RTL gives it, because the
model answers a read with the state after its step. The cluster's cases came out byte-identical, and
the bench passes on them (``signoff run --only bench``, 15 of 15 items).
