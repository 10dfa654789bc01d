# Square die, which the check must refuse
# Expect: aspect setting
set floorplan(aspect) 1.0
