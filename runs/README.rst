Flow runs
=========

Every run is the full-size design, built by ``make`` from the files of the
repository at that time, with 8 threads. Timing is at SS (0.63 V, 100 C) in
func, hold at FF, both with placement parasitics and ideal clocks. Figures
that cross an SRAM pin rest on its typical view with a 10% derate, and top
figures rest on the bank's model from its placed database, so both are
estimates.

1. Runs
-------

The table lists every run that decided something, with the stage it reached.
Overflow is that of a global routing estimate on the placed database. No run
has reached detailed routing, so no run has a DRC count yet.

===  ========  =========  ========  ========  =========  ========  =======  ==========  ==========================
Run  Level     Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC      Area (um2)  Record
===  ========  =========  ========  ========  =========  ========  =======  ==========  ==========================
1    both      synthesis                                                    4,780       ``01_first_synthesis.rst``
2a   sfe_bank  placement  -405.8    -173.5    +3.6                 not run  5,241       ``02_bank_placement.rst``
2b   sfe_bank  placement  -261.0    -115.0                         not run              ``02_bank_placement.rst``
2c   sfe_bank  placement  -239.8    -53.9     +3.7       0         not run  5,197       ``02_bank_placement.rst``
2d   sfe_bank  placement  -142.6    -9.6      +3.5       0         not run  5,191       ``02_bank_placement.rst``
2e   sfe_bank  placement  -112.4    -6.1      +2.1       0         not run  5,029       ``02_bank_placement.rst``
3a   sfe       floorplan                                                                ``03_top_placement.rst``
3b   sfe       placement  -475.1    -757.1    +1.0                 not run  82,065      ``03_top_placement.rst``
3c   sfe       placement  +1.2      0         +1.0       364       not run  82,179      ``03_top_placement.rst``
3d   sfe       placement  +2.6      0         +0.9       128       not run  81,289      ``03_top_placement.rst``
===  ========  =========  ========  ========  =========  ========  =======  ==========  ==========================

Run 3a stopped in detailed placement (DPL-0033), and run 2b kept no figures
beyond its slack. Area is the standard-cell and macro area that
``report_design_area`` gives, with the eight banks in the top's figure, and
the area of run 1 is the bank's synthesized cell area. Runs 2e and 3d are
the latest, and 3d reads the views of 2e.

2. Commands
-----------

The flow runs by level and stage. Each stage restarts only when the content
of one of its inputs changed.

=================================  ================================================
Target                             Result
=================================  ================================================
``make sfe_bank-synth``            ``build/sfe_bank/1_synth.v``
``make sfe_bank-floorplan``        ``build/sfe_bank/2_floorplan.odb``
``make sfe_bank-place``            ``build/sfe_bank/3_place.odb`` and its report
``make views``                     the bank's LEF and its SS, TT and FF Liberty
``make sfe-place``                 ``build/sfe/3_place.odb`` and its report
``make images``                    a PNG of each placed level
``make sfe_bank-check-floorplan``  the placed bank against its floorplan rules
``make early``                     ``signoff run --early`` on both placed levels
=================================  ================================================
