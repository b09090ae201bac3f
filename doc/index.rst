.. ----------------------------------------------------------------------
.. index.rst   Selayar-ADU documents
.. ----------------------------------------------------------------------

=======================
Selayar-ADU documents
=======================

Selayar-ADU is the HBM3-PIM address-distribution unit of the inference
accelerator. Its documents are listed in the table below.

======================  ==============================  ========================================
File                    Title                           Contents
======================  ==============================  ========================================
``specification.rst``   Selayar-ADU specification       the design, its units and pipeline,
                                                        memories, floorplan, clocking and scan,
                                                        and the derivation of its sizes and
                                                        margins
``interface.rst``       Selayar-ADU interface           ports, words, registers, ordering rules
                        specification                   and resets, as seen from outside the
                                                        block and at the partition boundary
``design_review.rst``   Selayar-ADU design review       the review findings on the plan, their
                                                        fixes and the tests that cover them
``integration.rst``     Selayar-ADU integration notes   views, clocks and resets, controller
                                                        links, scan, power and port budgets for
                                                        chip integration
``verification.rst``    Selayar-ADU testbench           the testbench, its runs, how a run ends,
                                                        the runs that must fail, and the record
                                                        of surviving mutants
``models.rst``          Selayar-ADU protocol models     the Murphi models of the message protocol
                                                        and the issue pipeline
``release.rst``         Selayar-ADU releases            each release's commit, content, sign-off
                                                        verdicts, figures and open items
======================  ==============================  ========================================
