First synthesis at 12 and 16 PEs
================================

Run: ``make synth NUM_PE=12`` and ``make synth NUM_PE=16`` on commit a20e14b,
yosys with the slow-corner library, flat, flop names kept. Logic cells exclude
buffers and tie cells, as the size check counts them.

========  ===========  ===========  =======  ========  ============
NUM_PE    logic cells  logic area   flops    buffers   clock gates
========  ===========  ===========  =======  ========  ============
12        81,276       1.387 mm2    14,316   3,460     173
16        90,281       1.488 mm2    14,357   3,657     178
========  ===========  ===========  =======  ========  ============

Both counts are far from the planned 32,000 cells: 2.5 times at 12 PEs and
2.8 times at 16. ``NUM_PE`` is therefore 12, the nearer of the two. Both stay
under the 96,000-cell ceiling that the size check derived from the locked
``cells = 64000`` at the time. Nothing was padded or cut to move the count.

The planned size was later corrected to 128,000 cells (ceiling 192,000),
because the full design synthesizes to about 96,000 cells at 12 PEs. The
causes are those below: the segmenter's dividers and the PE state.

Where the cells are
-------------------

Flat synthesis keeps only the flops' hierarchical names. Flops at 12 PEs:
band engine 5,780, segmenter pipeline 3,667, event queue 1,257, loader 516,
mean and spread unit 332, the rest under 300 each. The unit authors' own
quick syntheses (same library, default recipe) give the rest of the picture:
band engine 46,203 cells at 12 PEs, segmenter 26,430, aligner without the
band 5,562, registers and AXI slave 1,301, TAP 243, MBIST 810, raw bus 260.

The plan's estimate of 6,000 cells for the segmenter assumed no divider. The
squared t statistic needs a 36-by-31-bit division for each window at every
sample, and the read-modify-write pipeline carries about seven samples'
state for some fifteen cycles, so the segmenter alone is above 26,000 cells.
The band engine carries, per cell, scores for two bands, the event, the
model entry, and log-likelihoods computed two bands ahead; at 12 PEs that is
about 440 flops a PE, where the plan assumed about 1,800 cells a PE in all.

Outline
-------

The floorplan stage sizes the core from the cell area after scan
replacement (1.595 mm2) plus the macros (1.892 mm2) at 52% and 1.6:1: core
3275.52 by 2048.76 um, die 3295.68 by 2071.44 um. The middle band is
1,120 um tall, and the macro rows end about 760 um short of the east edge.

Rate
----

The bench's workload run gives ``FIGURE job_cycles 3100`` at 12 PEs and
2082 at 16 PEs (``scripts/bench_num_pe.sh 16``, all twelve runs pass), against
the limit of 3,509.
