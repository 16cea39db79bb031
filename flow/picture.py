import subprocess
import sys

top_picture, port_picture, outlines, output = sys.argv[1:5]

# top picture width in pixels, from ImageMagick
width = int(subprocess.run(["identify", "-format", "%w", top_picture],
                           capture_output=True, text=True, check=True).stdout)

die_width = None
die_height = None
boxes = []
with open(outlines) as handle:
    for line in handle:
        fields = line.split()
        if fields and fields[0] == "die":
            die_width = float(fields[1])
            die_height = float(fields[2])
        elif fields and fields[0] == "partition":
            boxes.append([float(value) for value in fields[2:6]])
if die_width is None or len(boxes) != 8:
    sys.exit(f"picture: expected a die and 8 partitions in {outlines}, found {len(boxes)}")

# the placed partition drawn into each of its eight outlines, y counted from the top of the image
scale = width / die_width
command = ["convert", top_picture]
for x_min, y_min, x_max, y_max in boxes:
    size = f"{round((x_max - x_min) * scale)}x{round((y_max - y_min) * scale)}!"
    offset = f"+{round(x_min * scale)}+{round((die_height - y_max) * scale)}"
    command += ["(", port_picture, "-resize", size, ")", "-geometry", offset, "-composite"]
command += ["-resize", "1200x", "-colors", "16", output]
subprocess.run(command, check=True)
