source [file join [file dirname [info script]] setup.tcl]

# cells are replaced under the timer, so this stage reads no constraints
load_stage macros 0

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: $scan_enable_pad drives no net"
}

# flops to scan twins
set flops {}
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists scan_twin([$master getName])]} {
        lappend flops $inst
    } elseif {[$master isSequential] && [$master getType] eq "CORE"
            && [$master getName] ni $scan_exempt_cells} {
        puts "scan: no twin for [$inst getName] ([$master getName])"
        incr others
    }
}

foreach inst $flops {
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster $scan_twin([[$inst getMaster] getName])] $name.scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $twin rename $name
}

puts "scan: [llength $flops] flops swapped, $others other sequential cells"
if {$others > 0} {
    error "scan: sequential cells without a scan twin are left"
}

save_stage scan
