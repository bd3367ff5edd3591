name,figure,value
weaverbird,cell_area_um2,610769
weaverbird,core_area_um2,2.01534e+06
weaverbird,die_area_um2,4.67424e+06
weaverbird,hold_slack_ns,0.002426
weaverbird,period_ns,7.2727
weaverbird,power_mw,65.5469
weaverbird,setup_slack_ns,0.211461
