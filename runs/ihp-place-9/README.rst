ihp-place-9
===========

IHP SG13G2 at 6.0 ns, the first build at TAPS = 6 (one lane), through detailed placement: the RTL and stage
scripts of commit bc26677 with ``XPIC_TAPS`` = 6 from the level's design description, 7 threads,
``make place KIT=ihp``.

Synthesis kept every module, as at TAPS = 12, and gave 38,944 cells, 3,541 of them buffers that the floorplan
removes. The floorplan's cell area was 614,682.4 um2 (die 1,428.840 x 714.420 um at 62%), and 49,524 cells were
placed, with setup at -0.01 ns (TNS -0.03 ns) at the slow corner before the clock tree.

Of the placed cells, 10,335 were tie cells, one for each tied pin. About 2,470 of them hold the reset pins of
scan flops without a reset (every IHP flop has one). The rest drive constant inputs of gates in the Booth
compressor trees and adders: sign extension, rounding constants and carries enter those modules as port values,
and with every module kept, synthesis folds none of them into the logic behind the port. The compressors of
each tree come out the same size (299 cells each in the combiner) whatever their live width.

Decision: synthesis folds constants across the kept hierarchy (``SYNTH_OPT_HIER``), and tie cells are shared by
neighbouring pins after global placement. ihp-place-10 is the result.
