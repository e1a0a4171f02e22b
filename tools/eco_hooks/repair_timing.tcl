# setup repair at high effort, as in the frozen flow
set_effort high
