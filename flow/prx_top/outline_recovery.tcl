# Area recovery on the frozen outline

# Each tie cell drives up to the fanout limit of the finish stage.
set tie_fanout 8
