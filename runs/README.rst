.. =====================================================================
.. README.rst : table of layout runs
.. =====================================================================

==========
Layout runs
==========

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures. Setup figures are at the
slow corner, hold at the fast corner, both in mode ``func``.

===== ============ ========= ========= ========= ========== ===== ========== ===========
Run   Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2) Instances
===== ============ ========= ========= ========= ========== ===== ========== ===========
001   placement    +12.6     0         -5.4      0.099      n/a   16,427     46,900
===== ============ ========= ========= ========= ========== ===== ========== ===========

Area is the placed cell and macro area. Instances are standard cells
without fill, decap and tap cells, plus the 13 macros.
