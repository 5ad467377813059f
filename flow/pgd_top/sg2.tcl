# SPEED GRADE 2
# The top's settings for grade 2, read over its common ones when the flow runs with GRADE=sg2.
