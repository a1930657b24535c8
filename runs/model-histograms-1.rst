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
clear. The test leaves out the top's local bus and the ring, ``EYE_OVERRUN`` near saturation at
2**32 - 1, and the banks during a reset clear, since the RTL still writes the bin of a clear under
way in a cycle with the core reset, which the model skips, and no read can see it. Register read
data is compared with the model's state at the start of the read's cycle, as the RTL gives it,
because the model answers a read with the state after its step. The cluster's cases came out
byte-identical, and the bench passes on them (``signoff run --only bench``, 15 of 15 items).

Bin and register reads of the error banks
-----------------------------------------

The reference model answered an error bank's bin read with the engine's state after its step, so a
read served in the cycle in which the engine stops on its count, or in the last cycle of its clear,
the reset clear included, returned the bin. The RTL refuses both (``read_allowed`` in
rtl/cdr_hist_error.sv), because the engine is still running or clearing in that cycle, and the
interface's access rules give the same. The model now refuses a bin read unless the engine is idle,
which is the rule it already applied to start and clear commands.

``make test_hist_error`` now also drives register reads of all 16 offsets, refused register and bin
writes and bin reads of the four banks, with one access in flight, and compares response valid, error
and data in every cycle. Register read data is taken from the model before its step, which is the
state at the start of the read's cycle, as the RTL gives it. Bin reads are placed to be served in the
last cycle of a clear, 1 to 4 per seed in that of the reset clear. An engine that stops on a taken
word does so in the cycle after the slot, which is no slot, so a bin read is served in a stopping
cycle only when a count written while the read waits stops the engine. The ring never has that
second access in flight, so such a read cannot occur in the cluster, and the generator places it on
the block alone. The bench counts the reads served in both cycles on the RTL's own signals
(``read_pending``, ``slot``, ``bank_clear_last``, ``running`` and ``reached_q``) and fails if any
count is zero. With the placed reads left out, the count in a stopping cycle fell to zero in all
three seeds and that in the last cycle of a clear in seeds 2 and 3 (seed 1 met two random reads
there), and the bench failed on each zero.

At the commit that adds it, the three seeds of 50,000 cycles agree in every cycle, in about 29 s on
one thread with the build. Seed 1 reports::

    build/ci/hist_error/seed_1.txt: 50000 cycles, banks compared 11 times, 0 mismatches
    build/ci/hist_error/seed_1.txt: 649 bin reads refused
    build/ci/hist_error/seed_1.txt: 440 bin reads returned
    build/ci/hist_error/seed_1.txt: 100 bin reads served in a stopping cycle
    build/ci/hist_error/seed_1.txt: 71 bin reads served in the last cycle of a clear
    build/ci/hist_error/seed_1.txt: 52 register reads in a stopping cycle
    build/ci/hist_error/seed_1.txt: 38 register reads in the last cycle of a clear

Over the three seeds, 71 to 77 bin reads are served in the last cycle of a clear, 100 to 134 in a
stopping cycle, 19 to 38 register reads fall in the last cycle of a clear and 51 to 52 in a stopping
cycle. The commands of the previous section are still placed, with 126 to 146 starts or clears in a
stopping cycle and 161 to 168 in the last cycle of a clear. Each read that the model wrongly serves
gives two mismatches of the response's valid bit, the RTL's refusal in the slot and the model's data
a cycle later, and one of its data when the bin is not 0.

=========================================  ======  ======  ======
model                                      seed 1  seed 2  seed 3
=========================================  ======  ======  ======
before the change                          365     360     393
stopping cycle rule taken back             233     233     238
last cycle of a clear rule taken back      168     174     156
after the change                           0       0       0
=========================================  ======  ======  ======

The cluster's cases came out byte-identical, and the bench passes on them (``signoff run --only
bench``, 15 of 15 items). The test leaves out the top's local bus and the ring, ``ERROR_SAMPLES``
near saturation at 2**32 - 1, any second access in flight other than the count under a bin read, and
the response's data and error outside a response. Reads served in the reset clear's last cycle are
placed, but the bench does not count them apart from other clears.

Bin counts near saturation
--------------------------

Every bin stops at 2**32 - 1, as the interface's Histograms section gives. The RTL adds through
``cdr_saturating_increment`` in each bank and the model limits the sum, but no random case came near
that count. With ``--near-saturation``, model/make_hist_error_cases.py and model/make_hist_eye_cases.py
set about half the bins of a bank to ``2**32 - 1 - k`` in the model, with ``k`` 0 for 40% of them and
1 to 3 for the rest, and write each as a load line. The benches write those values into the SRAM
model's array (sim/fakeram7_256x32.sv) between two cycles, so the RTL is untouched. A bank is loaded
after each of its clears, the reset clear included, and again every 2,500 cycles, always after a cycle
without a slot so that no write-back is pending. The loads come from a random stream of their own, so
a loaded case has exactly the stimulus of its plain seed.

Both targets now run seeds 1 to 3 as before and then again with the loads and ``+saturation``. With
that plusarg the bench counts, on the RTL's signals, the words counted into a bin that reads
2**32 - 1 (the write-back of ``cdr_hist_bank``), the words that bring a bin there, and the bin reads
and bank words at 2**32 - 1 and at 2**32 - 16 or above, and it fails if any count is zero. Given a
plain case, it stops with ``FAIL ...: the case has no bin reads returned at 2**32 - 1``.

At commit 6bc07e8, all twelve cases agree in every cycle and the plain seeds' cases are byte-identical
to those before the change. The RTL and the model agree at saturation, so the model is unchanged. The
three loaded cases add 11 s to ``make test_hist_error`` and 10 s to ``make test_hist_eye`` on one
thread, which then take 46 s and 37 s with the build. Seed 1 of the error test reports::

    build/ci/hist_error/saturation_1.txt: 50000 cycles, banks compared 11 times, 0 mismatches
    build/ci/hist_error/saturation_1.txt: 49260 bins loaded near saturation
    build/ci/hist_error/saturation_1.txt: 107 bin reads returned at 2**32 - 1
    build/ci/hist_error/saturation_1.txt: 244 bin reads returned at 2**32 - 16 or above
    build/ci/hist_error/saturation_1.txt: 2021 bins compared at 2**32 - 1
    build/ci/hist_error/saturation_1.txt: 4958 bins compared at 2**32 - 16 or above
    build/ci/hist_error/saturation_1.txt: 1090 words counted into a saturated bin
    build/ci/hist_error/saturation_1.txt: 506 words that saturate a bin

=======================================  =======  =======  =======  =======  =======  =======
loaded case                              error 1  error 2  error 3  eye 1    eye 2    eye 3
=======================================  =======  =======  =======  =======  =======  =======
bin reads returned                       440      457      472      126      111      126
bin reads at 2**32 - 1                   107      102      116      35       24       29
bin reads at 2**32 - 16 or above         244      237      245      59       59       75
bank words compared                      11,264   10,240   11,264   5,632    5,120    5,120
bank words at 2**32 - 1                  2,021    1,386    1,714    941      763      931
bank words at 2**32 - 16 or above        4,958    3,520    4,132    2,363    1,882    2,195
words counted into a saturated bin       1,090    1,145    1,059    726      665      657
words that saturate a bin                506      497      456      331      279      291
=======================================  =======  =======  =======  =======  =======  =======

With the model's bins made to wrap to 0 instead of stopping (a local edit of
model/cdr_cluster_model.py, not committed), the loaded cases fail and the plain seeds still pass, which
was the gap. Most mismatches are bank words, such as ``cycle 4999 engine 1 bin 1: RTL ffffffff,
model 00000000``, and 3 to 9 per case are bin read responses. A copy of
``cdr_saturating_increment`` without its saturation term, built outside rtl/ against the committed
model, gives the same counts. They are small beside the words counted into a saturated bin, because a
wrapped bin is seen only by a bin read or a bank comparison before the next load or clear writes it
over.

=========================================  ======  ======  ======
model, case                                seed 1  seed 2  seed 3
=========================================  ======  ======  ======
bins wrap, error test, loaded              140     95      102
bins wrap, eye test, loaded                90      51      91
bins wrap, both tests, plain               0       0       0
bins saturate, both tests, loaded          0       0       0
=========================================  ======  ======  ======

The loads stand in for the 2**32 - 1 counts a bin would need, so only the last few increments before
saturation and those at it are simulated. ``ERROR_SAMPLES`` and ``EYE_OVERRUN``, which saturate in
the same way, are still never near 2**32 - 1. The model is unchanged, so the cluster's cases and its
bench were not run again.

Sample and overrun counts near saturation
-----------------------------------------

``ERROR_SAMPLES`` and ``EYE_OVERRUN`` saturate at 2**32 - 1 through ``cdr_saturating_increment``,
and the model limits both sums, but the loaded cases above left them far below that count. With
``--near-saturation`` the generators now also set the count to ``2**32 - 1 - k``, with ``k`` from 1
to 4 drawn from a random stream of the seed, once in every 2,500 cycles. ``ERROR_SAMPLES`` is loaded
in a running engine while ``ERROR_COUNT`` is 0, because the RTL has registered its count compare
before the load, and a load that changed the compare would stop the engine a cycle after the model.
``EYE_OVERRUN`` is loaded after a skipped word, so that the next words are likely skipped too. The
benches write the values into ``samples`` and ``overrun`` of the RTL between two cycles, as they do
the bins, and the model takes them as its start values. With ``+saturation`` the benches count the
words that bring each counter to 2**32 - 1 and those counted into it there, and fail if either count
is zero. Given a loaded case of the previous section, the error bench stops with ``FAIL ...: the
case has no words counted into a saturated ERROR_SAMPLES``.

At commit 853a67c all twelve cases agree in every cycle. ``make test_hist_error`` takes 35.9 s and
``make test_hist_eye`` 27.1 s with the build on one thread, against 34.0 s and 31.7 s at the
commit before on the same machine. A loaded sample count changes when its engine stops, so the
error test's stimulus departs from that of the previous section after the first load, and its words
counted into a saturated bin are now 1,021, 949 and 1,062. The eye test's stimulus is unchanged, and
the plain seeds' cases are byte-identical to those before.

======================================================  =======  =======  =======
loaded case                                             seed 1   seed 2   seed 3
======================================================  =======  =======  =======
``ERROR_SAMPLES`` loads                                 75       75       64
words that saturate ``ERROR_SAMPLES``                   49       54       46
words counted into a saturated ``ERROR_SAMPLES``        265      198      220
``EYE_OVERRUN`` loads                                   29       29       27
skipped words that saturate ``EYE_OVERRUN``             27       24       25
skipped words counted into a saturated ``EYE_OVERRUN``  467      427      298
======================================================  =======  =======  =======

With both counters made to wrap to 0 in a local copy of the model (not committed), seed 1's loaded
cases fail with 15,169 mismatches in the error test and 1,513 in the eye test. Of the error test's,
13,561 are sample counts, such as ``cycle 390 samples 0: RTL ffffffff, model 00000000``, and the
rest follow from stops and clears that the generator placed on the model's wrapped counts. Of the
eye test's, 1,509 are ``EYE_OVERRUN`` and 4 are its read data. The same copy gives 0 mismatches on
seed 1's loaded cases from the generators before this change, which was the gap. The model is
unchanged, so the cluster's cases and its bench were not run again.
