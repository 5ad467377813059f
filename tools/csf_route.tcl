# Detailed route of the metal-only change. The router's own antenna cure would add diodes and
# split fill cells; -bridge_antennas makes it cure with metal alone.
detailed_route -output_drc $build/reports/csf_drc.rpt -verbose 1 -bridge_antennas
