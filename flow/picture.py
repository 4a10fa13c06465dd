"""Draws the layout picture of the README from the geometry that picture.tcl dumps."""
import subprocess
import sys

dump, png = sys.argv[1], sys.argv[2]
scale = 4.0
margin = 8

# Colour of each unit, by instance name
unit_colours = [
    ("u_line_tracker", "#d62728"),
    ("u_coherent_port", "#ff7f0e"),
    ("u_line_buffer", "#2ca02c"),
    ("u_request_path", "#9467bd"),
    ("u_response_parser", "#8c564b"),
    ("u_register_file", "#e377c2"),
    ("u_stream_", "#17becf"),
    ("u_connection_table", "#bcbd22"),
    ("u_line_table", "#bcbd22"),
    ("u_command_port", "#1f3fff"),
    ("u_engine_control", "#1f3fff"),
]

records = [line.split() for line in open(dump)]
die = [float(value) for value in records[0][1:5]]
width = die[2] * scale
height = die[3] * scale
shapes = []


def rectangle(x0, y0, x1, y1, fill, opacity=1.0, stroke="none"):
    shapes.append(
        '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" fill-opacity="%.2f" stroke="%s" stroke-width="0.6"/>'
        % (margin + x0 * scale, margin + height - y1 * scale, max((x1 - x0) * scale, 0.6),
           max((y1 - y0) * scale, 0.6), fill, opacity, stroke))


rectangle(*die, fill="#f4f4f4", stroke="black")
clusters = {}
for kind, *corners, name in records[1:]:
    x0, y0, x1, y1 = map(float, corners)
    if kind == "cell" and name.startswith("spare_c"):
        cluster = clusters.setdefault(name.split("_")[1], [x0, y0, x1, y1])
        cluster[:] = [min(cluster[0], x0), min(cluster[1], y0), max(cluster[2], x1), max(cluster[3], y1)]
    elif kind == "cell":
        colour = next((c for prefix, c in unit_colours if name.startswith(prefix)), "#888888")
        rectangle(x0, y0, x1, y1, colour, 0.6)
    elif kind.startswith("macro_"):
        rectangle(x0, y0, x1, y1, "#4a6fa5", 0.85, "black")
        # The pins lie on the left edge, or on the right one when mirrored
        pin_x = x1 if kind == "macro_MY" else x0
        rectangle(pin_x - 0.5, y0, pin_x + 0.5, y1, "#ffcc00")
    elif kind == "pin":
        colour = "#d62728" if name.startswith("coh") else "#1f77b4" if name.startswith(("rx", "tx")) else "#2ca02c"
        rectangle(x0 - 0.4, y0 - 0.4, x1 + 0.4, y1 + 0.4, colour)

# Spare clusters, enlarged to show at the picture's scale
for x0, y0, x1, y1 in clusters.values():
    rectangle(x0 - 1.0, y0 - 1.0, x1 + 1.0, y1 + 1.0, "#000000")

svg = '<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d"><rect width="100%%" height="100%%" fill="white"/>%s</svg>' % (
    width + 2 * margin, height + 2 * margin, "".join(shapes))
subprocess.run(["convert", "svg:-", "-resize", "640x", "-colors", "16", png], input=svg.encode(), check=True)
