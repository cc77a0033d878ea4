# expect: SLVT share
# Every RVT and LVT cell swapped for its SLVT twin.
/^ *- [^ ]* [A-Za-z0-9]*_ASAP7_75t_[RL] /s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
