======================
Build path dependence
======================

1. Finding
==========

Release 1.3's builds repeated only in a checkout at the same path (run
record "Release 1.3"). To find the cause, the partition was built through
placement from commit 6492e2b, which has release 1.3's flow, in checkouts
at six paths on one machine, with the Makefile's pinned four threads and
empty build folders. Every stage's database was compared by checksum with
P27's, the partition of release 1.3, which was built at a path of 15
characters.

====================================================  ======  ===========  ==========
Checkout                                              Length  4_pdn.odb    5_place.odb
====================================================  ======  ===========  ==========
P27's checkout                                        15      7b3cc4ae     23b3c636
second checkout, another name                         15      7b3cc4ae     23b3c636
short path                                            8       7b3cc4ae     23b3c636
one character longer                                  16      7b3cc4ae     dbfdf673
longer path, two names                                26      7b3cc4ae     dbfdf673
long path                                             41      7b3cc4ae     dbfdf673
====================================================  ======  ===========  ==========

Synthesis, floorplan, scan and the power grid gave the same files from
every path. Placement gave one database from every path of up to 15
characters and another from every longer one, whatever the names. The
boundary is the length up to which the C++ library keeps a string inside
the string object, so the probable cause is a working-folder path held in
a C++ string, which from 16 characters on takes one more heap block. With
address randomization off, which the stages already set, that block shifts
the later ones, and the placer and repair steps visit some objects in
address order. Which tool keeps the path was not traced: in a short
OpenROAD session the only ``getcwd`` call came from Tcl's file access.

2. Trial fix
============

A trial version of ``flow/scripts/fixed_env.sh`` ran each stage in a working
folder of its own, made for the stage under ``/tmp`` with a path of exactly
15 characters, which held a link to each entry of the checkout. Relative
paths in the scripts resolved through the links, and the tools saw the same
working-folder path length in every checkout. With it, the 41-character
checkout gave P27 byte for byte, as the table below shows for some of its
files.

====================================  ===========  ===========  ===========  ===========  ===========
Checkout                              5_place.odb  6_1_cts.odb  6_3_route    6_final.odb  slow view
====================================  ===========  ===========  ===========  ===========  ===========
P27 (15 characters, no trial fix)     23b3c636     90a31374     dace89d0     4be67871     dc8f419c
41 characters with the trial fix      23b3c636     90a31374     dace89d0     4be67871     dc8f419c
====================================  ===========  ===========  ===========  ===========  ===========

Every other stage database, the final netlist and DEF, the LEF and the
three Liberty views were equal too, and the GDS differed only in its dates.
Synthesis (Yosys) and the GDS stream (KLayout) do not run through the
fixed environment, and their files were the same at every path tried.

The trial fix is not in the tree. A build that must repeat a release runs
in a checkout whose path has at most 15 characters. Run P28, the partition
built at commit ff0b04e in a checkout path of 10 characters, gave P27's
final database (4be67871) again.
