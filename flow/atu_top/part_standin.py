# Stand-in abstract (LEF and Liberty) of atu_part from its port list, used by the top until the placed partition writes its own views
import sys

# outline as in the partition floorplan: 282 rows at an aspect of 1.40
WIDTH = 106.596
HEIGHT = 76.14
PINS = [("clk", 1, "in"), ("ring_clk", 1, "in"), ("scan_clk", 1, "in"), ("rst_n", 1, "in"),
        ("ring_rst_n", 1, "in"), ("scan_en", 1, "in"), ("part_id", 3, "in"),
        ("req_valid", 2, "in"), ("req_oor", 2, "in"), ("req_op", 8, "in"), ("req_addr", 20, "in"),
        ("req_data", 64, "in"), ("req_cmp", 64, "in"), ("req_lane", 6, "in"), ("req_replay", 2, "in"),
        ("rsp_valid", 2, "out"), ("rsp_data", 64, "out"), ("rsp_lane", 6, "out"),
        ("ring_in_valid", 1, "in"), ("ring_in_write", 1, "in"), ("ring_in_node", 4, "in"),
        ("ring_in_reg", 4, "in"), ("ring_in_data", 32, "in"), ("ring_in_done", 1, "in"),
        ("ring_out_valid", 1, "out"), ("ring_out_write", 1, "out"), ("ring_out_node", 4, "out"),
        ("ring_out_reg", 4, "out"), ("ring_out_data", 32, "out"), ("ring_out_done", 1, "out"),
        ("scan_in", 2, "in"), ("scan_out", 2, "out")]
CLOCKS = {"clk", "ring_clk", "scan_clk"}


def bits():
    for name, width, direction in PINS:
        if width == 1:
            yield name, name, direction
        else:
            for index in range(width):
                yield name, f"{name}[{index}]", direction


def related(name):
    if name.startswith("ring_") and name not in CLOCKS:
        return "ring_clk"
    if name.startswith("scan_in") or name.startswith("scan_out"):
        return "scan_clk"
    if name.startswith("req_") or name.startswith("rsp_") or name == "rst_n":
        return "clk"
    return None


def write_lef(path):
    third = HEIGHT / 3
    groups = {"bank0": [], "bank1": [], "clock": [], "misc": []}
    widths = {"req_valid": 1, "req_oor": 1, "req_op": 4, "req_addr": 10, "req_data": 32, "req_cmp": 32,
              "req_lane": 3, "req_replay": 1, "rsp_valid": 1, "rsp_data": 32, "rsp_lane": 3}
    for name, pin, direction in bits():
        if name in widths:
            index = int(pin.split("[")[1][:-1])
            groups["bank1" if index >= widths[name] else "bank0"].append((name, pin, direction))
        elif name in CLOCKS:
            groups["clock"].append((name, pin, direction))
        else:
            groups["misc"].append((name, pin, direction))
    spans = {"bank0": (1, third - 1), "bank1": (third + 1, 2 * third - 4), "clock": (2 * third - 3, 2 * third - 1),
             "misc": (2 * third + 1, HEIGHT - 1)}
    placed = []
    for group, members in groups.items():
        low, high = spans[group]
        step = max(0.048, 0.048 * int((high - low) / len(members) / 0.048))
        for index, member in enumerate(members):
            placed.append((member, 0.012 + 0.048 * round((low + step * index) / 0.048)))
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "MACRO atu_part",
           "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;", "  SYMMETRY X Y ;"]
    for (_, pin, direction), y in placed:
        use = "CLOCK" if pin in CLOCKS else "SIGNAL"
        out += [f"  PIN {pin}", f"    DIRECTION {'INPUT' if direction == 'in' else 'OUTPUT'} ;", f"    USE {use} ;",
                "    PORT", "      LAYER M4 ;",
                f"        RECT {WIDTH - 0.4:.3f} {y - 0.012:.3f} {WIDTH:.3f} {y + 0.012:.3f} ;", "    END", f"  END {pin}"]
    # M6 supply straps outside the middle third (fill bus band)
    for net in ("VDD", "VSS"):
        out += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", "      LAYER M6 ;"]
        y = 1.62 if net == "VDD" else 4.86
        while y + 0.3 < HEIGHT:
            if not (HEIGHT / 3 - 0.5 < y < 2 * HEIGHT / 3 + 0.5):
                out.append(f"        RECT 0.000 {y - 0.144:.3f} {WIDTH:.3f} {y + 0.144:.3f} ;")
            y += 6.48
        out += ["    END", f"  END {net}"]
    out += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M5", "M6"):
        out += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    out += ["    LAYER M4 ;", f"      RECT 0.000 0.000 {WIDTH - 0.6:.3f} {HEIGHT:.3f} ;"]
    out += ["  END", "END atu_part", "END LIBRARY", ""]
    open(path, "w").write("\n".join(out))


def write_lib(path, corner):
    scale = {"SS": 1.0, "TT": 0.7, "FF": 0.55}[corner]
    # Boundary registers on both sides of every pin: setup and clock-to-output
    # of a flop near the spine edge, with the partition's clock latency equal
    # to the top's.
    boundary = {"clk": (70 * scale, 12, 200 * scale), "ring_clk": (70 * scale, 12, 200 * scale),
              "scan_clk": (70 * scale, 12, 200 * scale)}
    out = [f"library (atu_part_{corner}) {{", '  delay_model : table_lookup;', '  time_unit : "1ps";',
           '  voltage_unit : "1V";', '  current_unit : "1mA";', '  pulling_resistance_unit : "1kohm";',
           '  leakage_power_unit : "1nW";', '  capacitive_load_unit (1, ff);',
           '  nom_process : 1; nom_temperature : 100; nom_voltage : 0.63;',
           '  lu_table_template (delay_template) { variable_1 : input_net_transition; variable_2 : total_output_net_capacitance; index_1 ("5, 50"); index_2 ("1, 20"); }',
           '  lu_table_template (check_template) { variable_1 : related_pin_transition; variable_2 : constrained_pin_transition; index_1 ("5, 50"); index_2 ("5, 50"); }',
           '  cell (atu_part) {', f'    area : {WIDTH * HEIGHT:.2f};', '    is_macro_cell : true;']
    buses = {}
    for name, width, direction in PINS:
        if width > 1:
            buses[name] = width
    for name, width in sorted(set(buses.items())):
        out.append(f"    type (bus_{name}) {{ base_type : array; data_type : bit; bit_width : {width}; bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    for name, width, direction in PINS:
        clock = related(name)
        body = [f"      direction : {'input' if direction == 'in' else 'output'};"]
        if name in CLOCKS:
            body.append("      clock : true;")
        if direction == "in":
            body.append("      capacitance : 1.0;")
            if clock:
                setup, hold, _ = boundary[clock]
                for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
                    body += [f"      timing () {{ related_pin : \"{clock}\"; timing_type : {kind};",
                             "        rise_constraint (check_template) {" + f' index_1 ("5, 50"); index_2 ("5, 50"); values ("{value:.1f}, {value:.1f}", "{value:.1f}, {value:.1f}"); }}',
                             "        fall_constraint (check_template) {" + f' index_1 ("5, 50"); index_2 ("5, 50"); values ("{value:.1f}, {value:.1f}", "{value:.1f}, {value:.1f}"); }}',
                             "      }"]
        else:
            body.append("      max_capacitance : 40;")
            if clock:
                delay = boundary[clock][2]
                body += [f"      timing () {{ related_pin : \"{clock}\"; timing_type : rising_edge;"]
                for arc in ("cell_rise", "cell_fall"):
                    body.append(f"        {arc} (delay_template) {{" + f' index_1 ("5, 50"); index_2 ("1, 20"); values ("{delay:.1f}, {delay + 20 * scale:.1f}", "{delay:.1f}, {delay + 20 * scale:.1f}"); }}')
                for arc in ("rise_transition", "fall_transition"):
                    body.append(f"        {arc} (delay_template) {{" + ' index_1 ("5, 50"); index_2 ("1, 20"); values ("12, 40", "12, 40"); }')
                body.append("      }")
        if width == 1:
            out += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus_{name};"] + body + ["    }"]
    out += ["  }", "}", ""]
    open(path, "w").write("\n".join(out))


if __name__ == "__main__":
    folder = sys.argv[1]
    write_lef(f"{folder}/atu_part.lef")
    for corner in ("SS", "TT", "FF"):
        write_lib(f"{folder}/atu_part_{corner}.lib", corner)
