.. ===========================================================================
.. index.rst : list of the Rodingite-ROB documents
.. ===========================================================================

=======================
Rodingite-ROB documents
=======================

The block is described by the documents listed below, in the order in which
a reader new to it would take them.

===================================  ========================================
Document                             Content
===================================  ========================================
Rodingite-ROB specification          design, storage, clocks and resets,
                                     pipelines, floorplan, timing plan, scan,
                                     the ECO revision, the 1 GHz grade, spare
                                     cells and metal-only changes, revision
                                     A1, and A1 on the ECO revision and the
                                     grade
Rodingite-ROB interface datasheet    ports, fields, registers, resets and
                                     ordering rules of the block and slice
Rodingite-ROB integration notes      what chip integration supplies and
                                     receives
Rodingite-ROB design review          findings of the plan's review, their
                                     fixes and the tests that cover them
===================================  ========================================
