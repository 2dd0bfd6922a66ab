# laypnr mends the markers that are left on the routed design and returns their count
set eco_markers [finish_route]
