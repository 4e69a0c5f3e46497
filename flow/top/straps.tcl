# M5 supply straps of the top, read by the power grid and by the pin placement (um)
set m5_straps {width 0.12 spacing 0.072 pitch 2.16 offset 1.50}
