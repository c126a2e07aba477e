import sys
from pathlib import Path

import odb
from openroad import Design, Tech

# Liberty file endings by corner: standard cells, then SRAMs
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
ROLES = {"slow": "slow", "typ": "typical", "fast": "fast"}

# The Tech object must outlive the design, or readDb crashes
TECH = Tech()


def fail(check, message):
    sys.exit(f"{check}: FAIL: {message}")


def macro_masters(odb_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    names = sorted({inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts()
                    if inst.getMaster().isBlock()})
    odb.dbDatabase.destroy(db)
    return names


# One corner and one mode, read as sign-off reads them: Liberty, layout, the
# mode's SDC with the tree built, then the parasitics.
def open_session(check, platform, odb_path, corner, mode, sdc, spef=None):
    platform = Path(platform)
    cells, macros = CORNERS[corner]
    libraries = [platform / "lib" / f"sg13g2_stdcell_{cells}.lib"]
    libraries += [platform / "lib" / f"{name}_{macros}.lib" for name in macro_masters(odb_path)]
    for path in [*libraries, Path(odb_path), Path(sdc), *([Path(spef)] if spef else [])]:
        if not path.is_file():
            fail(check, f"{path} is missing")
    for path in libraries:
        TECH.readLiberty(str(path))
    design = Design(TECH)
    design.readDb(str(odb_path))
    tcl(design, f"set ::env(SIGNOFF_ROLE) {ROLES[corner]}")
    tcl(design, f"set ::env(SIGNOFF_CORNER) {corner}")
    tcl(design, f"set ::env(SIGNOFF_MODE) {mode}")
    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"read_sdc {sdc}")
    if spef:
        tcl(design, f"read_spef {spef}")
    else:
        tcl(design, f"source {platform / 'setRC.tcl'}")
        tcl(design, "estimate_parasitics -placement")
    return design


# A Tcl error must stop the check, so each command runs under catch
def tcl(design, command):
    status = design.evalTclString("set ::check_status [catch {%s} ::check_result]" % command)
    result = design.evalTclString("set ::check_result")
    if status.strip() != "0":
        fail("timing_session", f"Tcl error: {result}")
    return result


# Pins of the clock network as the timer traces it, from the clock port
# through buffers and gates to the clock pins of registers and SRAMs, each
# with its worst slew and its late and early arrival of a rising edge.
def clock_network(design, fields=("slew_max", "arrival_max_rise", "arrival_min_rise")):
    text = tcl(design, """
        set found {}
        foreach port [get_ports *] {
          if {[sta::is_clock [sta::get_port_pin $port]]} { lappend found $port }
        }
        foreach pin [get_pins -hierarchical *] {
          if {[sta::is_clock $pin]} { lappend found $pin }
        }
        set rows {}
        foreach object $found {
          set cell port
          if {[catch {[[$object instance] cell] name} cell]} { set cell port }
          set row [list [get_full_name $object] [get_property $object direction] $cell]
          foreach field {%s} {
            if {[catch {get_property $object $field} value] || $value eq ""} { set value nan }
            lappend row $value
          }
          lappend rows [join $row ,]
        }
        join $rows " "
    """ % " ".join(fields))
    network = {}
    for row in text.split():
        name, direction, cell, *values = row.split(",")
        network[name] = {"direction": direction, "cell": cell, **dict(zip(fields, map(float, values)))}
    return network
