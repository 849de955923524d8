=====================
Catfish-IXM Documents
=====================

Catfish-IXM is the secondary-index maintenance engine of the storage offload
chip, one instance in each compaction lane. Its documents are listed below.

==========================  ==================================================================
Document                    Contents
==========================  ==================================================================
`Specification`_            function, run buffer and passes, filter, rate, clocks and resets,
                            floorplan, clock schedule, test and sign-off targets
`Interface Description`_    ports, handshakes, beat layouts, registers and bus behaviour
`Design Review`_            findings of the plan review, their fixes and the tests that cover
                            them
`Integration Notes`_        hand-off views, outline and pins, supply, port budgets and what
                            the block needs from its neighbours
`Release Notes`_            releases 1.0 to 1.3: declarations, verdict lines, commits, rebuild
                            commands and outlines
==========================  ==================================================================

.. _Specification: specification.html
.. _Interface Description: interface.html
.. _Design Review: design_review.html
.. _Integration Notes: integration.html
.. _Release Notes: release_notes.html
