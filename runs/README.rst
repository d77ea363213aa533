.. =====================================================================
.. README.rst : table of layout runs
.. =====================================================================

===========
Layout runs
===========

Each run that decided something has a record in this folder. The table
gives the stage reached and the main figures. Setup figures are at the
slow corner, hold at the fast corner, both in mode ``func``.

===== ============ ========= ========= ========= ========== ===== ========== ===========
Run   Stage        WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC   Area (um2) Instances
===== ============ ========= ========= ========= ========== ===== ========== ===========
001   placement    +12.6     0         -5.4      0.099      n/a   16,427     46,900
002   route failed +23.2 GR  0         +10.6 GR  0          92    16,681     not counted
003   route failed not run   n/a       n/a       0          386   16,724     not counted
004   route failed not run   n/a       n/a       0          131   n/a        not counted
005   sign-off     +24.4     0         +10.2     0          2,515 16,705     50,477
006   sign-off     +57.6     0         +9.1      0          0     16,650     50,031
007   route failed not run   n/a       n/a       n/a        636   n/a        not counted
008   sign-off     +66.9     0         +11.6     4 edges    0     16,461     49,231
009   sign-off     +66.9     0         +11.6     4 edges    0     16,461     49,231
010   sign-off     +55.7     0         +10.8     9 edges    0     16,446     48,915
===== ============ ========= ========= ========= ========== ===== ========== ===========

Area is the placed cell and macro area. Instances are standard cells
without fill, decap and tap cells, plus the 13 macros. Rows that reached
sign-off give the sign-off command's figures; run 005's DRC count is the
deck's, the others the router's. Overflow at global route is given as
the count of edges used above their adjusted capacity where tracks were
still free. Run 010 is the signed-off layout, and ``signoff.csv`` holds
its figures.
