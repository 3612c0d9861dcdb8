run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
2026-12-22-place-units,9_place,-3.353,-1221.9,-0.682,23588 tracks over adjusted capacity on 13098 gcell edges,not routed,886374,RTL units through placement before timing repair
2026-12-23-place-timing,9_place,0.091,0,-0.681,not routed,not routed,899298,setup repair on the legal placement and scan_en tree; ideal clocks
2026-12-23-pdn-metal5,5_pdn,,,,,,,Metal5 straps across the core midway between rails at 1.2 um; PDN-0179 cured
2026-12-23-route-first,12_route,-0.446,-3.09,-0.122,28004 tracks over adjusted capacity (5 over full),0,,first routed layout; SRAM reads to far capture registers miss
2026-12-23-route,12_route,-0.124,-0.18,0.070,about 28000 tracks over adjusted capacity (not remeasured),0,929022,capture registers at SRAM read pins; port buffers; extraction as sign-off; sign-off setup -0.002 ns on 1 endpoint
2026-12-23-signoff-first,signoff,-3.511,-438.8,0.016,,0 (drc pass),941507,first whole sign-off on the committed top: 19 checks pass; final netlist unreadable (buffer and net of one name)
2026-12-23-signoff-second,signoff (part),-0.388,-45.73,0.080,,not rerun,939041,capture registers at SRAM pins and routed repair; electrical, parasitics, gatesim, power, ir and equiv pass
