run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-22-place-units,9_place,-3.353,-1221.9,-0.682,23588 tracks over adjusted capacity on 13098 gcell edges,not routed,886374,RTL units through placement before timing repair
