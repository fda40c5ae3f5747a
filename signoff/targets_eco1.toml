# TARGETS OF ECO 1
# The change is made by connecting and disconnecting pins of cells that the
# base holds, so no cell may be added, removed, resized or moved against the
# base's final layout. The grade's own targets come from its targets file.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
