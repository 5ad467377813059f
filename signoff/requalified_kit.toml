# REQUALIFIED KIT
# The kit that build/kit holds, derived from the installed one at build time: the banned cells
# are left out of the cell LEF and marked dont_use in Liberty, and Metal1 to Metal5 carry 10%
# more capacitance in the technology LEF and the extraction rules.
#
# The banned cells' abstracts, as installed, are given in a LEF of their own, only so that the
# frozen check can read the frozen layout, which still holds them. The ban itself rests on
# Liberty's dont_use, on the ECO flow, which reads the requalified LEF alone, and on the ECO's
# banned-cell check.
[platform]
lef = ["build/kit/sg13g2_tech.lef", "build/kit/sg13g2_stdcell.lef", "build/kit/sg13g2_banned_cells.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/kit/IHP_rcx_patterns.rules"
