# The branch of the splice case with its via to Metal2 moved 2 um off the anchor wire
s/NEW Metal2 ( 1000 5000 ) Via2_XY/NEW Metal2 ( 3000 5000 ) Via2_XY/
s/+ ROUTED Metal3 ( 1000 5000 )/+ ROUTED Metal3 ( 3000 5000 )/
