Fold of the status-counter clear (release 2.0)
==============================================

Release 1.2 made the status-counter clear as patches on a copy of release 1.1's sources in
``build/eco/status_clear``. Release 2.0 applies the same four patches (RTL, ``design.json``, model
and bench) to the mainline and generates the vectors again. ``scripts/fold_diff.sh COMMIT`` applies
the patches to release 1.1's files at commit c0bfffb and compares each file with the commit given.

On commit deb536a, the fold before any test was added, it gave 33 files the same and 6 different:

==================================== ===============================================================
File                                 Difference
==================================== ===============================================================
``rtl/*``, ``model/*``,              none
``tb/gen_vectors.py``
``design.json``                      the paths of the 18 sources, the bench, its vector folder and
                                     the model, under ``build/eco/status_clear/`` in the patch and in
                                     the mainline's own folders here; nothing else
``tb/acs_core_tb.sv``                the vector folder (``VECTOR_DIR``) and the first comment line,
                                     which named the patched copy's folder
``tb/vectors/config.hex``,           release 1.1's committed vectors against the ones generated from
``latency.hex``, ``reset_core.hex``, the patched model. The mainline's files are byte for byte the
``saturation.hex``                   ones that release 1.2's ``make eco-patch`` generated.
==================================== ===============================================================

The patches pointed ``design.json`` and the bench at the patched copy, so those lines had to go
back to the mainline's own folders (commit deb536a). With them the bench passed 16 of 16 items,
8.000 samples per cycle and a count latency of 7 cycles. The RTL of the mainline is therefore release
1.2's, ``ID`` included.

Tests were added afterwards in commits of their own (``runs/mutants_2_0.rst``), so a later commit
also differs in ``tb/acs_core_tb.sv``, ``tb/gen_vectors.py`` and the vectors of ``test=config``.
