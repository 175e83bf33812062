# Routing masks of the metal-only ECO, by the kit's layer names
import os
import re

KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech")
LAYER_MAP = os.path.join(KIT_TECH, "sg13g2.map")
LAYER_PROPERTIES = os.path.join(KIT_TECH, "sg13g2.lyp")

# Masks that the kit's metal and top-metal fill scripts cover
KIT_METAL_FILL = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
KIT_TOPMETAL_FILL = ["TopMetal1", "TopMetal2"]


class Masks:
    def __init__(self, layer_map=LAYER_MAP, layer_properties=LAYER_PROPERTIES):
        # Routing and cut layers of the DEF layer map
        self.number = {}
        self.fill_datatype = {}
        with open(layer_map) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 4 or line.startswith("#"):
                    continue
                name, purposes, number, datatype = fields
                purposes = purposes.split(",")
                if "NET" in purposes or "VIA" in purposes:
                    self.number[name] = int(number)
                if "FILL" in purposes:
                    self.fill_datatype[int(number)] = int(datatype)

        # Purpose names of every layer and datatype
        self.purpose = {}
        with open(layer_properties) as file:
            text = file.read()
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)</source>", text):
            number, datatype = map(int, source.split("/"))
            self.purpose[(number, datatype)] = name

        self.name = {number: name for name, number in self.number.items()}

    def datatype(self, number, purpose):
        base = self.name.get(number)
        for (layer, datatype), name in self.purpose.items():
            if layer == number and name.split(".")[0] == base and name.split(".")[-1] == purpose:
                return datatype
        raise KeyError(f"{base} has no {purpose} datatype")

    def parse(self, text):
        """Layer numbers of a list such as 'Via1 Metal2 Via2' or '19 10 29'"""
        numbers = set()
        known = {name.lower(): number for name, number in self.number.items()}
        for word in re.split(r"[\s,]+", text.strip()):
            if not word:
                continue
            if word.isdigit() and int(word) in self.name:
                numbers.add(int(word))
            elif word.lower() in known:
                numbers.add(known[word.lower()])
            else:
                raise SystemExit(f"masks: '{word}' is not a routing or cut layer of the kit's layer map")
        if not numbers:
            raise SystemExit("masks: the layer list is empty")
        return numbers

    def label(self, number, datatype):
        return self.purpose.get((number, datatype), f"{self.name.get(number, number)}.{datatype}")

    def is_fill(self, number, datatype):
        return self.purpose.get((number, datatype), "").endswith(".filler")
