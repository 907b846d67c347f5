# GLOBAL ROUTE CAPACITY
# Share of each layer's tracks that global routing keeps back for the detailed
# router. In the first global route of the derived outline, 224 of the 262
# overflowing edges were on M6, in gcells over the west staging SRAMs where
# their pins' nets cross the macros, while M6 was 27% used and M7 20% overall.
# The upper layers carry no pin access, so they keep back less.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.15 M6 0.10 M7 0.10}
