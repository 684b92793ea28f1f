source $::env(DESIGN_LIBRARIES)
read_db $::env(DESIGN_IN)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops become scan flops of the same drive and threshold; like the plain ones, SDFH has
# only QN, so the functional nets stay as they are. Each scan input takes its own flop's output
# until the chains are stitched by location, which keeps it timed and adds no pull in placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "[$inst getName] is a $master, which has no scan twin"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    if {![dict exists $nets QN]} {
        dict set nets QN [odb::dbNet_create $block "$name.scan"]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets QN]
    incr swapped
}
global_connect
puts "scan flops: $swapped"

# the constraints are read once the flops are swapped, since they name some of them
read_sdc $::env(DESIGN_SDC)

write_db $::env(DESIGN_OUT)
