# expect: cells
# One tap cell on a master that neither the LEFs nor the cell GDS hold.
0,/^ *- [^ ]* TAPCELL_ASAP7_75t_R /s/ TAPCELL_ASAP7_75t_R / TAPCELL_ASAP7_75t_X /
