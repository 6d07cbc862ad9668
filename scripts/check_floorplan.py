#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# TARGETS
UTILIZATION_TARGET = 0.56
UTILIZATION_FLOOR = 0.48        # a placed core this empty is oversized
ASPECT_TARGET = 1.6
ASPECT_TOLERANCE = 0.01
SPINE_WIDTH = 80.0
CHANNEL_RANGE = (115.0, 130.0)
FREE_CORNER = (600.0, 400.0)    # width and height kept free of macros at the north-east corner
PREDICTION_REACH = 250.0        # prediction pins within this of the north-east corner
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_SUPPLY_LAYER = "TopMetal2"
CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk",
          4: "core_clk", 5: "core_clk", 6: "axi_clk", 7: "smp_clk"}
WEST_PORTS = ["smp_*", "axil_*", "irq", "core_clk", "axi_clk", "smp_clk",
              "*_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]
PREDICTION_PORTS = ["pred_*"]
NORTH_PIN_TRACK = 0.48          # Metal2 tracks from x = 0
LANES = 3
SEGMENT_BANKS = 4               # phase banks of each lane's delay line
SEGMENT_ENTRIES = range(1, 19)  # plain entries behind each bank bit's scan flop
SEGMENT_BITS = 24
SEGMENT_CELL = "sg13g2_dfrbpq_"
SEGMENT_NAME = re.compile(r"g_lane\[(\d+)\]\.u_lane\.bank\[(\d+)\]\[(\d+)\]\[(\d+)\]")

BUFFER_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
METRIC_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TRACKER_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
NOT_PLACED_CELLS = ("sg13g2_fill", "sg13g2_decap")
SLOT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4"]
SITE = (0.48, 3.78)             # CoreSite width and row height
UNIT_TOLERANCE = 20.0           # legalization after the regions are lifted moves edge cells a few rows


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def wildcard(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)\s+DIRECTION (\w+)", body):
                pins[pin.group(1)] = pin.group(2)
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "block": "CLASS BLOCK" in body,
                "pins": pins,
            }
    return masters


# DEF
def read_def(path, keep_wiring=False):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    def section(name):
        found = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = {}
    for match in re.finditer(
            r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)",
            section("COMPONENTS")):
        name, master, status, x, y, orient = match.groups()
        components[name] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                            "orient": orient, "status": status}
    unplaced = len(re.findall(r"^\s*- \S+ \S+ ;", section("COMPONENTS"), re.M))
    declared = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    if declared is None or int(declared.group(1)) != len(components) + unplaced:
        raise ValueError(f"read {len(components) + unplaced} components of {declared.group(1) if declared else 'none'}")

    pins = {}
    for block in re.split(r"\n\s*- ", "\n" + section("PINS"))[1:]:
        name = block.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", block)
        direction = re.search(r"\+ DIRECTION (\w+)", block)
        use = re.search(r"\+ USE (\w+)", block)
        status = re.search(r"\+ (PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\w+)", block)
        pins[name] = {
            "layer": layer.group(1) if layer else None,
            "layers": set(re.findall(r"\+ LAYER (\S+)", block)),
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "status": status.group(1) if status else None,
            "orient": status.group(2) if status else None,
            "shapes": sorted((layer, *(int(v) for v in box)) for layer, *box in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)),
            "text": " ".join(block.split()),
        }

    nets = {}
    net_blocks = {}
    net_layers = set()
    for block in re.split(r"\n\s*- ", "\n" + section("NETS"))[1:]:
        name = block.split()[0]
        members = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
        nets[name] = members
        if keep_wiring:
            net_blocks[name] = block
        net_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", block))

    rows = [(int(x) / units, int(y) / units, int(nx), int(ny), int(sx) / units, int(sy) / units)
            for x, y, nx, ny, sx, sy in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)]
    supply_layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", section("SPECIALNETS")))
    blockages = re.findall(r"- PLACEMENT \+ COMPONENT (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                           section("BLOCKAGES"))
    wiring_blockages = [(layer, *(int(v) / units for v in box)) for layer, *box in re.findall(
        r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("BLOCKAGES"))]
    return {"units": units, "die": die, "components": components, "unplaced": unplaced,
            "pins": pins, "nets": nets, "net_blocks": net_blocks, "net_layers": net_layers, "rows": rows,
            "supply_layers": supply_layers, "blockages": blockages,
            "wiring_blockages": wiring_blockages}


# FLOW SETTINGS
def read_config(path):
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{.*?\}|\S+)", text, re.S | re.M):
        name, value = match.groups()
        settings[name] = value.strip("{}").split() if value.startswith("{") else value
    return settings


class Netlist:
    """Connectivity of the DEF with pin directions from the LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, members in layout["nets"].items():
            for inst, pin in members:
                if inst == "PIN":
                    self.net_of[("PIN", pin)] = net
                    if layout["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.net_of[(inst, pin)] = net
                if self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters[self.layout["components"][inst]["master"]]

    def direction(self, inst, pin):
        return self.master(inst)["pins"].get(pin)

    def signal_inputs(self, inst):
        return [p for p, d in self.master(inst)["pins"].items()
                if d == "INPUT" and (inst, p) in self.net_of]

    def is_flop(self, inst):
        pins = self.master(inst)["pins"]
        return "CLK" in pins and "Q" in pins and "GCLK" not in pins

    def is_scan_flop(self, inst):
        return self.is_flop(inst) and "SCD" in self.master(inst)["pins"]

    def is_passing(self, inst):
        """A single-input cell (buffer, inverter, delay) that a trace may pass."""
        return not self.is_flop(inst) and len(self.signal_inputs(inst)) == 1

    def clock_port(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "PIN":
                return pin
            if "GCLK" in self.master(cell)["pins"]:
                net = self.net_of.get((cell, "CLK"))
            elif self.is_passing(cell):
                net = self.net_of[(cell, self.signal_inputs(cell)[0])]
            else:
                return None
        return None

    def root_of(self, net):
        for _ in range(64):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN" or not self.is_passing(source[0]):
                return source
            net = self.net_of[(source[0], self.signal_inputs(source[0])[0])]
        return None

    def scan_successors(self, net, segment_flops):
        """SCD pins, D pins of segment flops and scan ports reached from a net
        through passing cells."""
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD" and self.is_scan_flop(inst):
                    found.append((inst, pin))
                elif pin == "D" and inst in segment_flops:
                    found.append((inst, pin))
                elif self.is_passing(inst):
                    for out, direction in self.master(inst)["pins"].items():
                        if direction == "OUTPUT" and (inst, out) in self.net_of:
                            stack.append(self.net_of[(inst, out)])
        return found


def box_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow settings to the "
                                     "floorplan and scan targets; exits 0 only if every check passes.")
    parser.add_argument("layout")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "config.tcl"))
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--prediction-edge", choices=("east", "north"), default="east",
                        help="edge of the prediction ports: east in the base, north in revision B")
    parser.add_argument("--spares-used", default="",
                        help="file listing the spare cells that a metal fix has connected, one a line")
    args = parser.parse_args()
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or ([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*.lef"))))

    report = Report()
    masters = read_lef(lefs)
    layout = read_def(args.layout)
    config = read_config(args.config)
    components = layout["components"]
    die = layout["die"]
    netlist = Netlist(layout, masters)

    # FLOW SETTINGS
    report.check("setting utilization", float(config["utilization"]) == UTILIZATION_TARGET,
                 f"{config['utilization']} against {UTILIZATION_TARGET}")
    report.check("setting aspect", float(config["aspect_ratio"]) == ASPECT_TARGET,
                 f"{config['aspect_ratio']} against {ASPECT_TARGET}")
    for key in ("signal_layers", "clock_layers"):
        top = config[key].split("-")[-1]
        report.check(f"setting {key}", LAYER_ORDER.index(top) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER),
                     f"{config[key]}, top {TOP_SIGNAL_LAYER}")
    chain_setting = config["scan_chains"]
    chain_map = {int(chain_setting[i]): chain_setting[i + 1] for i in range(0, len(chain_setting), 2)}
    report.check("setting scan chains", chain_map == CHAINS, str(chain_map))

    # FIXED OUTLINE
    # The die and the core are the stated settings exactly; the core is the
    # extent of the placement rows.
    margin_x = float(config["core_margin_x"])
    margin_y = float(config["core_margin_y"])
    fixed_core = [margin_x, margin_y, margin_x + float(config["core_width"]), margin_y + float(config["core_height"])]
    fixed_die = [0.0, 0.0, fixed_core[2] + margin_x, fixed_core[3] + margin_y]
    report.check("outline die", all(abs(a - b) < 1e-3 for a, b in zip(die, fixed_die)),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um at ({die[0]:.2f}, {die[1]:.2f}), "
                 f"fixed {fixed_die[2]:.2f} x {fixed_die[3]:.2f} um at (0, 0)")
    rows = layout["rows"]
    if rows:
        row_core = [min(r[0] for r in rows), min(r[1] for r in rows),
                    max(r[0] + (r[2] - 1) * r[4] + SITE[0] for r in rows),
                    max(r[1] + (r[3] - 1) * r[5] for r in rows) + SITE[1]]
        report.check("outline core", all(abs(a - b) < 1e-3 for a, b in zip(row_core, fixed_core)),
                     f"rows span ({row_core[0]:.2f}, {row_core[1]:.2f}) ({row_core[2]:.2f}, {row_core[3]:.2f}), "
                     f"fixed ({fixed_core[0]:.2f}, {fixed_core[1]:.2f}) ({fixed_core[2]:.2f}, {fixed_core[3]:.2f})")
    else:
        report.check("outline core", False, "the layout has no placement rows")

    # CORE AND UTILIZATION
    core = [die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    report.check("outline aspect", abs(aspect - ASPECT_TARGET) <= ASPECT_TOLERANCE * ASPECT_TARGET,
                 f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}, long side east-west")
    unknown = {c["master"] for c in components.values() if c["master"] not in masters}
    report.check("cells known", not unknown, f"{len(unknown)} masters without LEF {sorted(unknown)[:5]}")
    report.check("all placed", layout["unplaced"] == 0, f"{layout['unplaced']} unplaced components")
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in components.values() if c["master"] in masters and masters[c["master"]]["block"])
    cell_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                    for c in components.values()
                    if c["master"] in masters and not masters[c["master"]]["block"]
                    and not c["master"].startswith(NOT_PLACED_CELLS))
    utilization = (macro_area + cell_area) / (core_width * core_height)
    report.check("utilization", UTILIZATION_FLOOR <= utilization <= UTILIZATION_TARGET,
                 f"{100 * utilization:.1f}% (macros {macro_area:.0f}, cells {cell_area:.0f} um2), "
                 f"allowed {100 * UTILIZATION_FLOOR:.0f} to {100 * UTILIZATION_TARGET:.0f}%")

    # MACROS
    site = masters.get("sg13g2_inv_1", {}).get("height", 3.78)
    macros = {}
    for name, c in components.items():
        master = masters.get(c["master"])
        if not master or not master["block"]:
            continue
        rotated = c["orient"] in ("E", "W", "FE", "FW")
        width, height = (master["height"], master["width"]) if rotated else (master["width"], master["height"])
        macros[name] = dict(c, box=(c["x"], c["y"], c["x"] + width, c["y"] + height))
    counts = {m: sum(1 for c in macros.values() if c["master"] == m)
              for m in (BUFFER_MASTER, METRIC_MASTER, TRACKER_MASTER)}
    report.check("macro count", counts == {BUFFER_MASTER: 8, METRIC_MASTER: 4, TRACKER_MASTER: 1}, str(counts))
    rotated = [n for n, c in macros.items() if c["orient"] not in ("N", "FS")]
    report.check("macro orientation", not rotated, f"rotated or flipped east-west: {rotated}")
    off_grid = [n for n, c in macros.items()
                if abs(round((c["x"] - core[0]) / 0.48) * 0.48 - (c["x"] - core[0])) > 1e-3
                or abs(round((c["y"] - core[1]) / site) * site - (c["y"] - core[1])) > 1e-3]
    report.check("macro grid", not off_grid, f"off the site and row grid: {off_grid}")
    outside = [n for n, c in macros.items()
               if c["box"][0] < core[0] - 1e-3 or c["box"][1] < core[1] - 1e-3
               or c["box"][2] > core[2] + 1e-3 or c["box"][3] > core[3] + 1e-3]
    report.check("macros inside core", not outside, str(outside))

    bank = sorted((c for c in macros.values() if c["master"] == BUFFER_MASTER), key=lambda c: (c["y"], c["x"]))
    if len(bank) == 8:
        rows = [bank[i:i + 2] for i in range(0, 8, 2)]
        aligned = all(abs(r[0]["y"] - r[1]["y"]) < 1e-3 for r in rows)
        columns = {round(c["x"], 3) for c in bank}
        report.check("bank rows and columns", aligned and len(columns) == 2,
                     f"{len(columns)} columns, rows aligned {aligned}")
        wanted = ["FS", "N", "FS", "N"]
        found = [r[0]["orient"] for r in rows] + [r[1]["orient"] for r in rows]
        report.check("bank orientation", found == wanted + wanted,
                     f"rows south to north {found[:4]}, wanted {wanted} (FS pins up, N pins down)")
        for label, lower, upper in (("A", rows[0], rows[1]), ("B", rows[2], rows[3])):
            height = upper[0]["y"] - lower[0]["box"][3]
            report.check(f"channel {label}", CHANNEL_RANGE[0] <= height <= CHANNEL_RANGE[1],
                         f"{height:.2f} um, allowed {CHANNEL_RANGE[0]} to {CHANNEL_RANGE[1]}")
            band = (core[0], lower[0]["box"][3], core[2], upper[0]["y"])
            blocking = [n for n, c in macros.items() if box_overlap(c["box"], band)]
            report.check(f"channel {label} open", not blocking, f"macros across it: {blocking}")
        spine = min(c["x"] for c in bank) - core[0]
        report.check("west spine", spine >= SPINE_WIDTH - 1, f"{spine:.2f} um")
    metric = sorted((c for c in macros.values() if c["master"] == METRIC_MASTER), key=lambda c: c["x"])
    if metric:
        report.check("grid row", all(c["orient"] == "N" and core[3] - c["box"][3] < site for c in metric),
                     "four single-port memories along the north edge, pins down")
    tracker = [c for c in macros.values() if c["master"] == TRACKER_MASTER]
    if tracker and bank:
        t = tracker[0]
        report.check("tracker memory", t["orient"] == "FS" and t["y"] - core[1] < site
                     and t["x"] >= max(c["box"][2] for c in bank),
                     f"at ({t['x']:.2f}, {t['y']:.2f}) {t['orient']}, south edge of the east region, pins up")
    corner = (core[2] - FREE_CORNER[0], core[3] - FREE_CORNER[1], core[2], core[3])
    crowding = [n for n, c in macros.items() if box_overlap(c["box"], corner)]
    report.check("north-east corner free", not crowding,
                 f"{FREE_CORNER[0]:.0f} x {FREE_CORNER[1]:.0f} um, macros in it: {crowding}")

    # BANK SLOT
    # Beside each bank row the columns either abut or the slot between them is
    # closed to wiring below Metal5, so that no north-south route runs there.
    if len(bank) == 8:
        open_slots = []
        for row in rows:
            west, east = sorted(row, key=lambda c: c["x"])
            slot = (west["box"][2], west["box"][1], east["box"][0], west["box"][3])
            if slot[2] - slot[0] < 1e-3:
                continue
            for layer in SLOT_LAYERS:
                if not any(b[0] == layer and b[1] <= slot[0] + 1e-3 and b[2] <= slot[1] + 1e-3
                           and b[3] >= slot[2] - 1e-3 and b[4] >= slot[3] - 1e-3
                           for b in layout["wiring_blockages"]):
                    open_slots.append(f"{layer}@{slot[1]:.0f}")
        report.check("bank slot closed", not open_slots, f"slots open to wiring: {open_slots[:6]}")
    else:
        report.check("bank slot closed", False, "no bank of eight to check")

    # HALOS
    pin_side = float(config["halo_pin_side"])
    other_side = float(config["halo_other_side"])
    halos = []
    for name, c in macros.items():
        x1, y1, x2, y2 = c["box"]
        south, north = (pin_side, other_side) if c["orient"] == "N" else (other_side, pin_side)
        halos.append((name, (max(x1 - other_side, core[0]), max(y1 - south, core[1]),
                             min(x2 + other_side, core[2]), min(y2 + north, core[3]))))
    owned = {b[0] for b in layout["blockages"]}
    report.check("halo blockages", set(macros) <= owned, f"{len(set(macros) - owned)} macros without a halo")
    intruders = []
    for name, c in components.items():
        master = masters.get(c["master"])
        if not master or master["block"]:
            continue
        cell = (c["x"], c["y"], c["x"] + master["width"], c["y"] + master["height"])
        for macro, halo in halos:
            if box_overlap(cell, (halo[0] + 1e-3, halo[1] + 1e-3, halo[2] - 1e-3, halo[3] - 1e-3)):
                intruders.append((name, macro))
    report.check("halos clear", not intruders, f"{len(intruders)} cells inside a halo {intruders[:3]}")

    # UNITS BY REGION
    # Registers lie where the data flow puts them, in boxes derived from the
    # macros and the flow settings as the floorplan derives its regions.
    if len(bank) == 8 and metric and tracker:
        east_region = max(c["box"][2] for c in bank) + other_side
        lane_west = east_region + float(config["mouth_column_width"])
        lane_south = tracker[0]["box"][3] + other_side
        band_south = metric[0]["y"] - pin_side - float(config["metric_band_height"])
        bank_top = max(c["box"][3] for c in bank)
        corner = float(config["prediction_corner"])
        lane_names = defaultdict(list)
        for name in components:
            found = re.match(r"g_lane\\?\[(\d+)\\?\]\.", name)
            if found and netlist.is_flop(name):
                lane_names[int(found.group(1))].append(name)
        height = (band_south - lane_south) / max(len(lane_names), 1)
        boxes = {f"lane {k}": ([lane_west, lane_south + k * height, core[2], lane_south + (k + 1) * height],
                               names) for k, names in sorted(lane_names.items())}

        def registers(*patterns):
            return [n for n in components if netlist.is_flop(n)
                    and any(wildcard(p, n.replace("\\", "")) for p in patterns)]
        boxes["bank mux"] = ([east_region, core[1], lane_west, bank_top],
                             registers("u_bank.bc_*", "u_bank.captured_*", "u_bank.issued_*"))
        boxes["north-west units"] = ([core[0], bank_top + other_side, lane_west, band_south],
                                     registers("u_regs.*", "u_writer.*", "u_sequencer.*"))
        boxes["prediction stage"] = ([core[2] - corner, core[3] - corner, core[2], core[3]],
                                     registers("u_tracker.pred_*", "u_tracker.skid_*"))
        for label, (box, names) in boxes.items():
            strays = [n for n in names
                      if not (box[0] - UNIT_TOLERANCE <= components[n]["x"] <= box[2] + UNIT_TOLERANCE
                              and box[1] - UNIT_TOLERANCE <= components[n]["y"] <= box[3] + UNIT_TOLERANCE)]
            report.check(f"{label} in place", names and not strays,
                         f"{len(names)} registers, {len(strays)} outside ({box[0]:.0f}, {box[1]:.0f}) "
                         f"({box[2]:.0f}, {box[3]:.0f}) {strays[:2]}")
    else:
        report.check("units in place", False, "bank, grid row or tracker memory missing, so no region to check")

    # SPARE CELLS
    # Clusters of the configured cells, fixed in one row each, away from the
    # channels, the mouth column and the macros' pin rows, with every input of
    # an unused spare on its cluster's tie net and every output open.
    spares = {n: c for n, c in components.items() if n.startswith("spare_")}
    used = set()
    if args.spares_used:
        used = {line.strip() for line in open(args.spares_used) if line.strip() and not line.startswith("#")}
    cluster_cells = [config["spare_tie_cell"]]
    for master, count in zip(config["spare_cells"][0::2], config["spare_cells"][1::2]):
        cluster_cells += [master] * int(count)
    wanted_clusters = sum(int(count) for count in config["spare_clusters"][1::2])
    clusters = defaultdict(list)
    for name, c in spares.items():
        found = re.match(r"spare_(\d+)_", name)
        clusters[found.group(1) if found else name].append(name)
    bad_content = [k for k, names in clusters.items()
                   if sorted(components[n]["master"] for n in names) != sorted(cluster_cells)]
    report.check("spare clusters", len(clusters) == wanted_clusters and not bad_content,
                 f"{len(clusters)} clusters of {len(spares)} cells, {wanted_clusters} configured of "
                 f"{len(cluster_cells)} cells, {len(bad_content)} with other contents {sorted(bad_content)[:3]}")
    loose = [n for n, c in spares.items() if c["status"] != "FIXED"]
    split = [k for k, names in clusters.items() if len({components[n]["y"] for n in names}) != 1]
    report.check("spares fixed", spares and not loose and not split,
                 f"{len(loose)} not fixed {loose[:3]}, {len(split)} clusters over several rows {split[:3]}")

    def spare_box(names):
        return (min(components[n]["x"] for n in names), min(components[n]["y"] for n in names),
                max(components[n]["x"] + masters[components[n]["master"]]["width"] for n in names),
                max(components[n]["y"] + masters[components[n]["master"]]["height"] for n in names))

    cluster_boxes = {k: spare_box(names) for k, names in clusters.items()}
    macro_boxes = [c["box"] for c in macros.values()]
    clearance = float(config["spare_macro_clearance"])
    near_macro = [k for k, b in cluster_boxes.items()
                  if any(box_overlap(b, (m[0] - clearance, m[1] - clearance, m[2] + clearance, m[3] + clearance))
                         for m in macro_boxes)]
    report.check("spares clear of SRAM pin rows", cluster_boxes and not near_macro,
                 f"{len(near_macro)} clusters within {clearance:.0f} um of a macro {sorted(near_macro)[:3]}")
    if len(bank) == 8:
        bank_box = (min(c["box"][0] for c in bank), min(c["box"][1] for c in bank),
                    max(c["box"][2] for c in bank), max(c["box"][3] for c in bank))
        mouth_column = (bank_box[2], bank_box[1], bank_box[2] + float(config["halo_other_side"])
                        + float(config["mouth_column_width"]), bank_box[3])
        in_mouths = [k for k, b in cluster_boxes.items() if box_overlap(b, bank_box) or box_overlap(b, mouth_column)]
        report.check("spares out of channels and mouths", not in_mouths,
                     f"{len(in_mouths)} clusters in the bank, its channels or the mouth column {sorted(in_mouths)[:3]}")
    else:
        report.check("spares out of channels and mouths", False, "no bank of eight to check")
    corner_size = float(config["prediction_corner"])
    prediction_box = (core[2] - corner_size, core[3] - corner_size, core[2], core[3])
    at_corner = [k for k, b in cluster_boxes.items()
                 if b[0] >= prediction_box[0] and b[1] >= prediction_box[1]]
    report.check("spares at the prediction corner", len(at_corner) >= 3,
                 f"{len(at_corner)} clusters, at least 3 wanted")
    tie_faults = []
    for k, names in clusters.items():
        ties = [n for n in names if components[n]["master"] == config["spare_tie_cell"]]
        tie_net = netlist.net_of.get((ties[0], "L_LO")) if ties else None
        for n in names:
            master = masters[components[n]["master"]]
            for pin, direction in master["pins"].items():
                net = netlist.net_of.get((n, pin))
                if direction == "INOUT" or pin in ("VDD", "VSS"):
                    continue
                if direction == "OUTPUT" and n not in ties and net is not None and n not in used:
                    tie_faults.append(f"{n}/{pin} drives {net}")
                if direction == "INPUT" and n not in used and (tie_net is None or net != tie_net):
                    tie_faults.append(f"{n}/{pin} on {net}")
    report.check("spares tied low", spares and not tie_faults,
                 f"{len(spares) - len(used & set(spares))} unused spares, {len(used)} used, "
                 f"{len(tie_faults)} faults {tie_faults[:3]}")

    # PINS
    pins = layout["pins"]
    signal_pins = {n: p for n, p in pins.items() if p["use"] not in ("POWER", "GROUND")}
    unplaced_pins = [n for n, p in signal_pins.items() if p["x"] is None]
    report.check("pins placed", not unplaced_pins, f"{len(unplaced_pins)} without a place {unplaced_pins[:5]}")

    def edge(p):
        distances = {"west": p["x"] - die[0], "east": die[2] - p["x"],
                     "south": p["y"] - die[1], "north": die[3] - p["y"]}
        return min(distances, key=distances.get)

    wrong = []
    for name, p in signal_pins.items():
        if p["x"] is None:
            continue
        side = "west" if any(wildcard(w, name) for w in WEST_PORTS) else \
            args.prediction_edge if any(wildcard(e, name) for e in PREDICTION_PORTS) else None
        if side is None or edge(p) != side:
            wrong.append(f"{name}@{edge(p)}")
    report.check("pin sides", not wrong, f"{len(signal_pins)} ports, wrong side: {wrong[:8]}")
    prediction = {n: p for n, p in signal_pins.items() if n.startswith("pred_") and p["y"] is not None}
    if args.prediction_edge == "east":
        far = [n for n, p in prediction.items() if die[3] - p["y"] > PREDICTION_REACH]
        report.check("prediction pins north end", prediction and not far,
                     f"{len(prediction)} pins, {len(far)} farther than {PREDICTION_REACH:.0f} um from the north edge")
    else:
        # Revision B: above the prediction stage, east of the grid-metric row,
        # on the north-south pin layer at a multiple of its track pitch.
        stretch = (core[2] - float(config["prediction_corner"]), core[2])
        metric_east = max((c["box"][2] for c in macros.values() if c["master"] == METRIC_MASTER), default=core[2])
        outside = [n for n, p in prediction.items()
                   if not (max(stretch[0], metric_east) <= p["x"] <= stretch[1])]
        off_track = [n for n, p in prediction.items()
                     if p["layer"] != config["pin_layer_north_south"]
                     or abs(p["x"] / NORTH_PIN_TRACK - round(p["x"] / NORTH_PIN_TRACK)) > 1e-6]
        report.check("prediction pins above the prediction stage", len(prediction) == 66 and not outside,
                     f"{len(prediction)} pins, {len(outside)} outside x {max(stretch[0], metric_east):.2f} to "
                     f"{stretch[1]:.2f} um {outside[:4]}")
        report.check("prediction pins on track", not off_track,
                     f"{len(off_track)} pins off {config['pin_layer_north_south']} or off its "
                     f"{NORTH_PIN_TRACK} um tracks {off_track[:4]}")
    high = [n for n, p in signal_pins.items() if p["layers"] - set(LAYER_ORDER[:LAYER_ORDER.index(TOP_SIGNAL_LAYER) + 1])]
    report.check("pin layers", not high, f"signal pins above {TOP_SIGNAL_LAYER}: {high[:5]}")
    supply = {n: p for n, p in pins.items() if p["use"] in ("POWER", "GROUND")}
    report.check("supply pins", supply and all(p["layers"] == {SUPPLY_PIN_LAYER} for p in supply.values()),
                 f"{sorted(supply)} on {sorted(set().union(*(p['layers'] for p in supply.values())) if supply else [])}")

    # ROUTING LAYERS
    high_wires = layout["net_layers"] - set(LAYER_ORDER[:LAYER_ORDER.index(TOP_SIGNAL_LAYER) + 1])
    report.check("signal wiring layers", not high_wires, f"wires on {sorted(layout['net_layers'])}")
    report.check("supply layers", {"Metal1", SUPPLY_PIN_LAYER} <= layout["supply_layers"]
                 and FORBIDDEN_SUPPLY_LAYER not in layout["supply_layers"],
                 f"grid on {sorted(layout['supply_layers'])}, none on {FORBIDDEN_SUPPLY_LAYER}")

    # SCAN CHAINS
    flops = [n for n in components if n in components and components[n]["master"] in masters
             and netlist.is_flop(n)]
    plain = [n for n in flops if not netlist.is_scan_flop(n)]

    # Entries 1 to 18 of each bank bit of the lanes' delay lines are plain
    # flops that shift from their neighbour's Q, found by the flow's pattern.
    segment_pattern = re.compile(" ".join(config["segment_pattern"]))
    segment_flops = {n for n in plain if segment_pattern.search(n.replace("\\", ""))}
    other_plain = [n for n in plain if n not in segment_flops]
    report.check("scan flops", flops and not other_plain,
                 f"{len(flops)} flops, {len(flops) - len(plain)} scan flops, {len(segment_flops)} plain in "
                 f"delay-line segments, {len(other_plain)} other without scan {other_plain[:3]}")
    entry_of = {}
    for n in segment_flops:
        found = SEGMENT_NAME.search(n.replace("\\", ""))
        if found:
            entry_of[n] = tuple(int(v) for v in found.groups())
    wanted_entries = {(lane, bank, entry, bit) for lane in range(LANES) for bank in range(SEGMENT_BANKS)
                      for entry in SEGMENT_ENTRIES for bit in range(SEGMENT_BITS)}
    missing = wanted_entries - set(entry_of.values())
    unexpected = sorted(n for n in segment_flops if entry_of.get(n) not in wanted_entries)
    other_cell = sorted(n for n in segment_flops if not components[n]["master"].startswith(SEGMENT_CELL))
    report.check("segment flops", len(segment_flops) == len(wanted_entries) and not missing
                 and not unexpected and not other_cell,
                 f"{len(segment_flops)} plain flops in delay-line segments, {len(wanted_entries)} wanted "
                 f"({LANES} lanes x {SEGMENT_BANKS} banks x {len(SEGMENT_ENTRIES)} entries x {SEGMENT_BITS} bits), "
                 f"{len(missing)} missing {sorted(missing)[:2]}, {len(unexpected)} unexpected {unexpected[:2]}, "
                 f"{len(other_cell)} not {SEGMENT_CELL}* {other_cell[:2]}")
    domain = {n: netlist.clock_port(n) for n in flops}
    untraced = [n for n, d in domain.items() if d is None]
    report.check("flop clocks", not untraced, f"{len(untraced)} flops with no traced clock port {untraced[:3]}")

    def first_sync_stage(inst):
        source = netlist.root_of(netlist.net_of.get((inst, "D")))
        if source is None:
            return False
        cell, _ = source
        if cell == "PIN":
            return True
        if components[cell]["master"].startswith("sg13g2_tie"):
            return True
        return cell in domain and domain[cell] != domain[inst]

    chained = {}
    lengths = {}
    for index, wanted in CHAINS.items():
        net = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        members, problem = [], None
        while net is not None and problem is None:
            found = netlist.scan_successors(net, segment_flops)
            if len(found) != 1:
                problem = f"{len(found)} scan successors after {members[-1] if members else 'scan_in'}"
            elif found[0][0] == "PIN":
                if found[0][1] != f"scan_out[{index}]":
                    problem = f"ends on {found[0][1]}"
                break
            else:
                inst = found[0][0]
                if inst in chained or inst in members:
                    problem = f"{inst} stitched twice"
                elif inst in segment_flops:
                    # A segment flop is entered through its D, from the entry in front of it.
                    previous = members[-1] if members else "scan_in"
                    found_previous = SEGMENT_NAME.search(previous.replace("\\", ""))
                    in_front = tuple(int(v) for v in found_previous.groups()) if found_previous else None
                    lane, bank, entry, bit = entry_of.get(inst, (-1, -1, -1, -1))
                    if in_front != (lane, bank, entry - 1, bit):
                        problem = f"segment flop {inst} follows {previous}"
                members.append(inst)
                net = netlist.net_of.get((inst, "Q"))
        if net is None and problem is None:
            problem = "broken"
        domains = {domain.get(m) for m in members}
        report.check(f"chain {index}", problem is None and domains == {wanted} and members
                     and not first_sync_stage(members[-1]),
                     f"{len(members)} flops ({len(segment_flops.intersection(members))} in segments) on "
                     f"{sorted(d for d in domains if d)}, wanted {wanted}"
                     + (f", {problem}" if problem else "")
                     + (", ends on a synchronizer's first stage" if members and first_sync_stage(members[-1]) else ""))
        for m in members:
            chained[m] = index
        lengths[index] = len(members)
    core_lengths = [lengths[i] for i, d in CHAINS.items() if d == "core_clk"]
    report.check("chain balance", min(core_lengths) > 0 and max(core_lengths) - min(core_lengths) <= 1,
                 f"core_clk chains {core_lengths}")
    loose = [n for n in flops if n not in chained]
    report.check("every flop chained", not loose, f"{len(loose)} flops in no chain {loose[:3]}")

    enable_roots = defaultdict(int)
    for n in flops:
        if netlist.is_scan_flop(n):
            root = netlist.root_of(netlist.net_of.get((n, "SCE")))
            enable_roots[root[1] if root and root[0] == "PIN" else str(root)] += 1
    report.check("scan enable", list(enable_roots) == ["scan_en"], f"SCE roots {dict(enable_roots)}")

    print(f"{'FAILED' if report.failures else 'PASSED'}: {report.failures} failing checks")
    return 1 if report.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a check that cannot run fails
        print(f"FAIL check could not run: {type(error).__name__}: {error}")
        sys.exit(2)
