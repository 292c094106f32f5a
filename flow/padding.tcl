# pin access
# The router's last violations sat at the pins of these masters (route-06:
# 11 to 33 times their share of the instances for the AO221, AO33, OA33 and
# AO32 cells, 2 to 3 for OA211x2, OAI22x1, OA222x2 and the clock buffer, 1.5
# for the scan flop), so each is kept one site from its neighbours.
set_placement_padding -masters {
  OA211x2_ASAP7_75t_* AO221x1_ASAP7_75t_* AO32x1_ASAP7_75t_* OAI22x1_ASAP7_75t_*
  OA33x2_ASAP7_75t_* AO33x2_ASAP7_75t_* OA222x2_ASAP7_75t_* SDFHx1_ASAP7_75t_*
  BUFx12f_ASAP7_75t_*
} -left 1 -right 1
