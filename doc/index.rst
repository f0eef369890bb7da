=======================
Gwalior-SCU documents
=======================

The documents of the design are listed below.

==================================  =====================  ==================================================
Document                            File                   Content
==================================  =====================  ==================================================
Specification                       specification.rst      function, arithmetic, units, clocks and resets,
                                                           test, floorplan, power, timing, ECO revision
Interface specification             interface.rst          ports, beat formats, registers, lane protocol,
                                                           requests that meet
Design review                       design_review.rst      findings, fixes and the tests that cover them
Integration notes                   integration.rst        outline, pin edges, scan bits, supplies, views
==================================  =====================  ==================================================
