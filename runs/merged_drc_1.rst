Whole merged GDS with flat confirmation
=======================================

The whole merged GDS check ran on release 1.6's merged top GDS with the
flat confirmation of its markers (Birch-SAU own checks, section Whole
merged GDS, subsection Flat confirmation). The GDS is the one that the
clean clone at d93bb07 built from the committed files in its whole run
(run record "Throughput goals at the specification's figures"), whose
``birch_sau-eco`` configuration passed with its record check, so it holds
release 1.6's top and release 1.5's partitions. The check is that of commit
4117257, run from the working copy on that file:

::

  make check-merged-drc MERGED_DRC_GDS=/work/r17/build/birch_sau-eco/final/birch_sau.gds \
      MERGED_DRC_OUT=build/checks/merged_drc_eco MERGED_DRC_JOBS=5

Started 20:51 UTC on 2026-12-26 beside the end of that whole run and a
continuous integration run, and ended at 23:15 UTC: 123.6 minutes of deck
runs, about 17 minutes of reading the window reports, and the flat runs.

Result
------

::

  deck          front: 27.5 min, peak 7.97 GB, 8 threads
  deck          back: 12 of 12 windows of 4x3 with a halo of 50 um, 5 side by side, 5.4 to 14.8 min, peak 1.92 GB each at most
  deck          extra: 12 of 12 windows of 4x3 with a halo of 40 um, 5 side by side, 24.4 to 52.1 min, peak 1.18 GB each at most
  check         123.6 min of runs
  front         50 rules in the report
  back          71 rules declared, named in the reports of 12 of 12 windows, 0 markers with their centre in a window's own area, 0 after joining
  extra         272 rules declared, named in the reports of 12 of 12 windows, 46 markers with their centre in a window's own area, 46 after joining
  main          37 of 37 tables named in the reports
  confirm       24 clips run again in flat mode, 5 side by side, 0.7 to 1.0 min, peak 0.77 GB each at most
  note          46 markers of the deep runs that the flat runs do not find, listed in .../merged_drc_eco/markers.txt
  ok    merged DRC: main and extra rules on birch_sau, 4 partitions and 24 SRAMs, 0 markers

The deep runs give what release 1.6's run gave: no marker of the main deck,
front or back, and 46 M2.c1 markers of the extra deck at Via1 of the row
decoders (``RM_IHPSG13_2P_ROWDEC6``) of all 24 SRAMs, 11 or 12 in each
partition. They form 24 groups, one for each SRAM, of one to three markers
at x = 322 to 362 um (``u_part2``, ``u_part3``) or 2,777 to 2,817 um
(``u_part0``, ``u_part1``). Each group's clip, 40 x 40 or 60 x 40 um with
a halo of 40 um, ran the extra deck in flat mode, and every flat report
named all 272 rules. None of the 24 flat runs finds M2.c1 or any other
rule inside its group's area, so no marker counts and the check passes.
The 46 notes, one for each deep marker with the clip that did not find it,
are in ``markers.txt``.

The flat confirmation was seen to fail on the partition's merged GDS with
the via of ``tests/faults/metal2_endcap_gds.py``: the deep windows gave
M2.c and M2.c1 at the via beside the partition's own 12 M2.c1 at its six
SRAMs, and the flat run of the via's clip found both again, which the check
counted as misses, while the six SRAMs' groups were found by none (own
checks, section Seen to fail).

Flat run of the extra deck's windows
------------------------------------

The check at 048b1ff then ran the extra deck alone with its windows in flat
mode, on the same GDS, started 23:17 UTC and ended 01:17 UTC:

::

  python3 checks/merged_drc.py /work/r17/build/birch_sau-eco/final/birch_sau.gds --srams 24 --decks extra \
      --extra-mode flat --windows 4x3 --halo 40 --jobs 6 --timeout 140 --out build/checks/merged_drc_eco_flat

  deck          extra: 12 of 12 windows of 4x3 with a halo of 40 um, 6 side by side, 29.0 to 60.4 min, peak 5.79 GB each at most
  check         116.8 min of runs
  extra         272 rules declared, named in the reports of 12 of 12 windows, 0 markers with their centre in a window's own area, 0 after joining
  main          0 of 37 tables named in the reports
  MISS  merged DRC: rules that the report does not name, so their tables did not run: main table psd ...

The flat windows find no marker of the extra deck anywhere in the layout,
the row decoders included, and every report names all 272 rules. The run
misses only because it left out the main deck, which the run above judged.
The windows over the partitions' inner halves took about 30 minutes, the
outer ones 55 to 60 (deep: 48 and 24 to 30).

What was not run
----------------

The main deck ran in deep mode only, front and back; no flat run of it was
made. It gave no marker, so no flat confirmation ran for it.
