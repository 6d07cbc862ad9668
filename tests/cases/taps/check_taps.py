#!/usr/bin/env python3
"""Cases of the taps that eco/hold_wires.py lays for metal fix 1, on a small
layout written here: a driver u1 whose net n1 reaches u2 on Metal2 and
Metal3, and u4 over a Metal4 jumper; the fix adds u3/B to n1, takes u3/A off
n2, and adds a new net. Each case prints PASS or FAIL, and the script exits
1 if any fails."""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "eco", "hold_wires.py")
LEF = os.path.join(HERE, "cells.lef")

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN taps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 4 ;
    - u1 case_drv + PLACED ( 0 0 ) N ;
    - u2 case_gate + PLACED ( 100000 0 ) N ;
    - u3 case_gate + PLACED ( 60000 45000 ) N ;
    - u4 case_gate + PLACED ( 40000 60000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
"""
# The Metal3 run at y 60.06 um lies nearer to u3 than the run at y 4.62 um,
# but joins the driver only through Metal4.
N1_WIRING = [
    "Metal1 ( 1600 1500 ) Via1_XY",
    "Metal2 ( 1600 1500 ) ( * 4620 )",
    "Metal2 ( 1600 4620 ) Via2_YX",
    "Metal3 ( 1600 4620 ) ( 100600 * )",
    "Metal2 ( 100600 4620 ) Via2_YX",
    "Metal2 ( 100600 4620 ) ( * 1500 )",
    "Metal1 ( 100600 1500 ) Via1_XY",
    "Metal3 ( 20160 4620 ) Via3_XY",
    "Metal4 ( 20160 4620 ) ( * 60060 )",
    "Metal3 ( 20160 60060 ) Via3_XY",
    "Metal3 ( 20160 60060 ) ( 70000 * )",
    "Metal2 ( 70000 60060 ) Via2_YX",
    "Metal2 ( 70000 60060 ) ( * 61500 )",
    "Metal1 ( 70000 61500 ) Via1_XY",
]
N2_WIRING = [
    "Metal1 ( 101600 1500 ) Via1_XY",
    "Metal2 ( 101600 1500 ) ( * 46500 )",
    "Metal2 ( 101600 46500 ) Via2_YX",
    "Metal3 ( 60400 46500 ) ( 101600 * )",
    "Metal2 ( 60400 46500 ) Via2_YX",
    "Metal1 ( 60400 46500 ) Via1_XY",
]
TAP_WIRING = ["Metal2 ( 60000 4620 ) Via2_YX", "Metal2 ( 60000 4620 ) ( * 46500 )", "Metal1 ( 61000 46500 ) Via1_XY",
              "Metal1 ( 60000 46500 ) ( 61000 * )", "Metal1 ( 60000 46500 ) Via1_XY"]


def net(name, pins, wiring):
    text = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL"
    if wiring:
        text += "\n      + ROUTED " + "\n      NEW ".join(wiring)
    return text + " ;\n"


def layout(nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n"


PARENT = layout([net("n1", [("u1", "Y"), ("u2", "A"), ("u4", "A")], N1_WIRING),
                 net("n2", [("u2", "Y"), ("u3", "A")], N2_WIRING)])
PLACED = layout([net("n1", [("u1", "Y"), ("u2", "A"), ("u4", "A"), ("u3", "B")], []),
                 net("n2", [("u2", "Y")], []),
                 net("mf1_new", [("u3", "Y"), ("u3", "A")], [])])


def run(*args):
    result = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def taps_of(path):
    return [line.split() for line in open(path) if line.strip() and not line.startswith("#")]


def routed_from(held, tap_wiring):
    """The held layout as the router would write it back: each open net with wiring."""
    text = open(held).read()
    text = text.replace("( PIN mf1_tap_0 ) ( u3 B ) + USE SIGNAL ;",
                        "( PIN mf1_tap_0 ) ( u3 B ) + USE SIGNAL" +
                        ("\n      + ROUTED " + "\n      NEW ".join(tap_wiring) if tap_wiring else "") + " ;")
    return text.replace("( u3 Y ) ( u3 A ) + USE SIGNAL ;",
                        "( u3 Y ) ( u3 A ) + USE SIGNAL\n      + ROUTED Metal1 ( 61000 46500 ) ( 61600 * ) ;")


def main():
    work = tempfile.mkdtemp(prefix="taps_")
    files = {name: os.path.join(work, name) for name in
             ("parent.def", "placed.def", "held.def", "taps.txt", "routed.def", "route.def", "released.txt", "drc.rpt")}
    open(files["parent.def"], "w").write(PARENT)
    open(files["placed.def"], "w").write(PLACED)
    results = []

    def case(name, ok, detail=""):
        results.append(ok)
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail and not ok else ''}")

    hold = ["hold", files["placed.def"], files["held.def"], "--parent", files["parent.def"], "--taps", files["taps.txt"]]
    code, out = run(*hold, "--lef", LEF)
    taps = taps_of(files["taps.txt"]) if code == 0 else []
    case("hold taps n1 only, on the driver's Metal3 run at x 60 um",
         code == 0 and taps == [["n1", "mf1_tap_0", "Metal3", "60000", "4620", "40380"]], out + str(taps))
    held = open(files["held.def"]).read() if code == 0 else ""
    case("held wiring of n1 is cut at the tap",
         "Metal3 200 ( 1500 4620 ) ( 59200 4620 )" in held and "Metal3 200 ( 60800 4620 ) ( 100700 4620 )" in held)
    case("tap pin on the cut", "- mf1_tap_0 + NET mf1_tap_0" in held and "FIXED ( 60000 4620 ) N" in held
         and "LAYER Metal3 ( -400 -100 ) ( 400 100 )" in held)
    case("tap net joins the new load only", "- mf1_tap_0 ( PIN mf1_tap_0 ) ( u3 B ) + USE SIGNAL ;" in held)
    case("n2 lost a load and is routed whole", "    - n2 ( u2 Y ) + USE SIGNAL ;" in held)

    code, out = run(*hold)
    taps = taps_of(files["taps.txt"]) if code == 0 else []
    case("without the cells' LEF the tap goes to the nearest run (y 60.06 um)",
         code == 0 and len(taps) == 1 and taps[0][4] == "60060", out + str(taps))

    run(*hold, "--lef", LEF)
    open(files["routed.def"], "w").write(routed_from(files["held.def"], TAP_WIRING))
    splice = ["splice", files["placed.def"], files["routed.def"], files["route.def"],
              "--parent", files["parent.def"], "--taps", files["taps.txt"]]
    code, out = run(*splice)
    route = open(files["route.def"]).read() if code == 0 else ""
    n1 = next((entry for entry in route.split("    - ") if entry.startswith("n1 ")), "")
    case("splice gives n1 its four pins, the parent wiring and the tap",
         code == 0 and "( u3 B )" in n1 and all(statement in n1 for statement in N1_WIRING + TAP_WIRING)
         and n1.count("NEW") == len(N1_WIRING) + len(TAP_WIRING) - 1, out + n1)

    open(files["routed.def"], "w").write(routed_from(files["held.def"], []))
    code, out = run(*splice)
    case("splice fails on an unrouted tap", code == 1 and "mf1_tap_0 of net n1 is unrouted" in out, out)

    open(files["drc.rpt"], "w").write("violation type: Metal Spacing\n\tsrcs: net:mf1_tap_0 net:n2\n"
                                      "\tbbox = (60.0000, 4.5000) - (60.2000, 4.7000) on Layer Metal3\n")
    open(files["released.txt"], "w").close()
    code, out = run("release", files["placed.def"], files["drc.rpt"], files["released.txt"], "--taps", files["taps.txt"])
    released = open(files["released.txt"]).read().split()
    case("a tap in violation releases its net", code == 0 and "n1" in released, out + str(released))
    code, out = run(*hold, "--lef", LEF, "--release", files["released.txt"])
    held = open(files["held.def"]).read() if code == 0 else ""
    case("a released net is routed whole", code == 0 and not taps_of(files["taps.txt"])
         and "    - n1 ( u1 Y ) ( u2 A ) ( u4 A ) ( u3 B ) + USE SIGNAL ;" in held, out)

    # A driver whose piece below Metal4 is only its via stack grows a Metal3
    # stub toward the new load out of the stack's pad, and the tap lands at
    # the stub's end. The splice keeps the whole stub.
    stack_wiring = ["Metal1 ( 1600 1500 ) Via1_XY", "Metal2 ( 1600 1500 ) Via2_YX", "Metal3 ( 1600 1500 ) Via3_XY",
                    "Metal4 ( 1600 1500 ) ( * 60060 )", "Metal3 ( 1600 60060 ) Via3_XY",
                    "Metal3 ( 1600 60060 ) ( 100600 * )", "Metal2 ( 100600 60060 ) Via2_YX",
                    "Metal2 ( 100600 60060 ) ( * 1500 )", "Metal1 ( 100600 1500 ) Via1_XY"]
    open(files["parent.def"], "w").write(layout([net("n1", [("u1", "Y"), ("u2", "A"), ("u4", "A")], stack_wiring),
                                                 net("n2", [("u2", "Y"), ("u3", "A")], N2_WIRING)]))
    code, out = run(*hold, "--lef", LEF)
    taps = taps_of(files["taps.txt"]) if code == 0 else []
    case("a driver with only its via stack below Metal4 gets a Metal3 stub, and the tap lands at x 3.4 um",
         code == 0 and len(taps) == 1 and taps[0][2:5] == ["Metal3", "3400", "1500"]
         and " ".join(taps[0][6:]) == "Metal3 ( 1600 1500 ) ( 3400 * )", out + str(taps))
    held = open(files["held.def"]).read() if code == 0 else ""
    case("held wiring of n1 holds the stub up to the cut", "Metal3 200 ( 1500 1500 ) ( 2600 1500 )" in held, held[-600:])
    open(files["routed.def"], "w").write(routed_from(files["held.def"], ["Metal3 ( 3400 1500 ) ( 60000 * )"]))
    code, out = run(*splice)
    route = open(files["route.def"]).read() if code == 0 else ""
    n1 = next((entry for entry in route.split("    - ") if entry.startswith("n1 ")), "")
    case("splice gives n1 the parent wiring, the whole stub and the tap",
         code == 0 and "NEW Metal3 ( 1600 1500 ) ( 3400 * )" in n1 and "Metal3 ( 3400 1500 ) ( 60000 * )" in n1
         and all(statement in n1 for statement in stack_wiring), out + n1)
    open(files["parent.def"], "w").write(PARENT)

    # A clock net stays frozen: a violation against it releases the held
    # signal nets near it, and the run stops when none is left.
    clock_wiring = ["Metal1 ( 40000 50000 ) ( 60000 * )"]
    near_wiring = ["Metal2 ( 50000 40000 ) ( * 60000 )"]
    far_wiring = ["Metal2 ( 150000 40000 ) ( * 60000 )"]
    crowded = layout([net("ck", [("u1", "Y"), ("u2", "A")], clock_wiring).replace("USE SIGNAL", "USE CLOCK"),
                      net("near", [("u2", "Y"), ("u4", "A")], near_wiring),
                      net("far", [("u4", "Y"), ("u3", "B")], far_wiring),
                      net("opened", [("u3", "Y"), ("u3", "A")], [])])
    open(files["placed.def"], "w").write(crowded)
    open(files["drc.rpt"], "w").write("violation type: Metal Spacing\n\tsrcs: net:ck net:opened\n"
                                      "\tbbox = (50.0000, 49.9000) - (50.2000, 50.1000) on Layer Metal1\n")
    open(files["released.txt"], "w").close()
    code, out = run("release", files["placed.def"], files["drc.rpt"], files["released.txt"])
    released = open(files["released.txt"]).read().split()
    case("a violation against a clock net releases the held net near it, not the clock net",
         code == 0 and released == ["near"], out + str(released))
    open(files["placed.def"], "w").write(crowded.replace(" ".join(near_wiring), " ".join(far_wiring)))
    open(files["released.txt"], "w").close()
    code, out = run("release", files["placed.def"], files["drc.rpt"], files["released.txt"])
    case("with no held net near the clock net the route stops", code == 1 and "no held net is left" in out, out)

    print(f"{sum(results)} of {len(results)} tap cases passed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
