# expect: hold buffers
# Every hold buffer of the kit (HB1xp67 to HB4xp67) grown to a BUFx24 of its threshold voltage.
/^ *- [^ ]* HB[0-9]xp67_ASAP7_75t_[RLS]* /s/ HB[0-9]xp67_ASAP7_75t_\([RLS]*\) / BUFx24_ASAP7_75t_\1 /
