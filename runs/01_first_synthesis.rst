First synthesis and the choice of TRACK_LANES
=============================================

The first synthesis of the full RTL ran the project flow's synthesis stage (``make synth``: Yosys with
``read_slang``, the ABC speed script at 884 ps, LVT, RVT and SLVT cells, SS corner) at both ends of the
``TRACK_LANES`` range, on the RTL of commit 4f9022e.

=============== ========= ============= ======== ========== ===========
TRACK_LANES     Cells     Area (um2)    Flops    ICGs       SLVT share
=============== ========= ============= ======== ========== ===========
44              140,816   23,342        13,805   18         18.6%
22              133,410   22,411
=============== ========= ============= ======== ========== ===========

The lines from the two ``synth_stat.txt`` reports::

    140816 2.33E+04 cells
    Chip area for module '\kuduro_bmr': 23341.819740

    133410 2.24E+04 cells
    Chip area for module '\kuduro_bmr': 22410.609720

Both are well above the estimate of about 50,000 cells. The 44 lane corrections dominate: a standalone synthesis of
the lane array gave 77,000 cells (five pipeline stages, a 12 x 12 multiply, the ramp as a constant multiple of the
slope and the saturating round in each lane). The trees, which ``TRACK_LANES`` scales, are about 15,000 cells at 44
lanes, so the parameter moves the total by only 5%. We chose ``TRACK_LANES`` = 22, the value nearest the estimate.
It keeps every residue modulo 4 tracked, and the fit table generator shows all 88 normal matrices nonsingular.

The planned size in the locked limits is 100,000 cells, and sign-off's size check allows 1.5 times that, so
133,410 cells pass it. The floorplan is sized from the synthesized area, which makes the core about twice the
plan's 24,300 um2.

Not done here: an area pass over the lane arithmetic (shared ramp terms, narrower intermediate widths), which is
the only way to approach the estimate.
