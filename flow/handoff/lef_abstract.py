"""Reader for the one-macro abstracts that write_abstract_lef writes."""


class Abstract:
    def __init__(self):
        self.name = None
        self.size = None
        self.pins = {}        # name -> {"direction", "use", "rects": [(layer, x0, y0, x1, y1)]}
        self.obstructions = {}  # layer -> [(x0, y0, x1, y1)]
        self.obs_start = None  # line index of OBS
        self.obs_end = None    # line index of its END


def read(path):
    lines = open(path).read().splitlines()
    abstract = Abstract()
    pin = None
    in_obs = False
    layer = None
    for index, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            abstract.name = words[1]
        elif keyword == "SIZE":
            abstract.size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"direction": None, "use": None, "rects": []}
            abstract.pins[words[1]] = pin
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "OBS":
            in_obs = True
            pin = None
            abstract.obs_start = index
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                abstract.obstructions.setdefault(layer, []).append(rect)
            elif pin is not None:
                pin["rects"].append((layer, *rect))
            else:
                raise ValueError(f"{path}:{index + 1}: RECT outside a pin or OBS")
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
            abstract.obs_end = index
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in abstract.pins:
            pin = None
    if abstract.name is None or abstract.size is None:
        raise ValueError(f"{path}: no MACRO or SIZE")
    return abstract, lines


def pin_edge(abstract, rect):
    """Edge of the die that a pin rectangle touches, or None."""
    width, height = abstract.size
    _, x0, y0, x1, y1 = rect
    touching = []
    if abs(x0) < 1e-3:
        touching.append("west")
    if abs(x1 - width) < 1e-3:
        touching.append("east")
    if abs(y0) < 1e-3:
        touching.append("south")
    if abs(y1 - height) < 1e-3:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None
