# RELEASE 2.1
# Settings read after grade 2's when the flow runs with GRADE=lp (Specification, Power
# recovery).
