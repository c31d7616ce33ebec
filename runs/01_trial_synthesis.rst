==========================
Trial synthesis and sizing
==========================

1 Purpose
=========

The first synthesis of each level was counted to set the tiles cached per
pipe, which may be 16 to 32, to the value nearest the estimate of 25,000
instances per pipe.

2 Result
========

The pipe RTL of commit ff31fd3 was synthesized at its default of 32 tiles by
``make synth-pipe``, and again with the parameter set to 16 in a scratch copy
of the same commit. The top's own logic was synthesized with the pipes as
black boxes.

=========================  ==========  ===========  ======  ====================
Design                     Cells       Registers    Macros  Timing estimate
=========================  ==========  ===========  ======  ====================
zt_pipe, 32 tiles          36,465      12,476       8       met
zt_pipe, 16 tiles          29,380      10,242       4       met, 0 ps to spare
zt_slice, own logic        25,834      7,448        3       met, 6 ps to spare
=========================  ==========  ===========  ======  ====================

The synthesis log of the 16-tile pipe reads:

.. code-block:: text

   [FLOW-040] 29380 cells, 10242 of them registers, area 6419.9; the clock of
   1000 ps is missed by 0 ps, by an estimate of the layout

The 32-tile pipe was taken through placement (run 1 in the table): die
193.81 x 97.20 um, 58.7% used, WNS +27.7 ps. Its worst path ran from the
direct queue head to the address pin of a macro in the west column, and its
last 43 ps were wire.

3 Decision
==========

The sizing parameter was set to 16 tiles, 4,380 cells from the estimate
against 11,465 at 32. The planned pipe size is corrected to about 30,000
instances, and the slice holds 19 macros instead of 35. The pipe holds far
more registers than the plan's 3,300: the input FIFO (8 x 192 bits), the
direct and reorder queues (8 entries each), the fill buffer (4 x 256 bits) and
the pipeline registers of the 384-bit quad path account for most of them, and
each register needs an inverter because the kit's scan flops have only an
inverted output.

The top's own logic is 25,834 cells against the plan's 14,000: the reorder
buffer alone is 13,490 cells (256 entries of state, the tag window check, the
decision queues and the macro arbitration). The planned size of the top is
corrected to about 26,000 cells, within the specification's limit of 1.5 times
28,000.
