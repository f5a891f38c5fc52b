// Toggle rate and duty of every net in a VCD window
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Bit {
  std::string name;
  char value = 'x';
  long long since = 0;
  long long high = 0;
  long long toggles = 0;
};

static void change(Bit &bit, char value, long long now) {
  if (bit.value == value) return;
  if (bit.value == '1') bit.high += now - bit.since;
  if ((bit.value == '0' && value == '1') || (bit.value == '1' && value == '0')) bit.toggles++;
  bit.value = value;
  bit.since = now;
}

static char lower(char value) {
  return value == 'X' ? 'x' : value == 'Z' ? 'z' : value;
}

int main(int argc, char **argv) {
  if (argc != 5) {
    std::cerr << "usage: vcd_activity VCD OUTPUT SCOPE TO_PS\n";
    return 2;
  }
  std::ifstream vcd(argv[1]);
  if (!vcd) {
    std::cout << "activity: FAIL: cannot read " << argv[1] << "\n";
    return 1;
  }
  std::vector<std::string> wanted;
  {
    std::stringstream scope(argv[3]);
    std::string part;
    while (std::getline(scope, part, '.')) wanted.push_back(part);
  }
  double to_ps = std::atof(argv[4]);

  // Read the header
  std::vector<Bit> bits;
  std::unordered_map<std::string, std::vector<int>> bits_of;
  std::vector<std::string> scope;
  double timescale_ps = 0;
  std::string line;
  while (std::getline(vcd, line)) {
    std::stringstream words(line);
    std::string word;
    words >> word;
    if (word == "$timescale") {
      std::string text, piece;
      while (words >> piece && piece != "$end") text += piece;
      if (text.empty()) {
        std::getline(vcd, text);
        text.erase(text.find_last_not_of(" \t") + 1);
        text.erase(0, text.find_first_not_of(" \t"));
      }
      double number = std::atof(text.c_str());
      if (text.find("fs") != std::string::npos) timescale_ps = number * 1e-3;
      else if (text.find("ps") != std::string::npos) timescale_ps = number;
      else if (text.find("ns") != std::string::npos) timescale_ps = number * 1e3;
      else if (text.find("us") != std::string::npos) timescale_ps = number * 1e6;
    } else if (word == "$scope") {
      std::string kind, name;
      words >> kind >> name;
      scope.push_back(name);
    } else if (word == "$upscope") {
      if (!scope.empty()) scope.pop_back();
    } else if (word == "$var" && scope == wanted) {
      std::string type, code, name, range;
      int width = 0;
      words >> type >> width >> code >> name >> range;
      if (!name.empty() && name[0] == '\\') name = name.substr(1);
      std::vector<int> &indexes = bits_of[code];
      if (width == 1) {
        std::string bit_name = name;
        if (!range.empty() && range[0] == '[') {
          size_t colon = range.find(':');
          std::string low = colon == std::string::npos ? range.substr(1, range.size() - 2)
                                                       : range.substr(colon + 1, range.size() - colon - 2);
          bit_name = name + "[" + low + "]";
        }
        indexes.push_back(bits.size());
        bits.push_back(Bit{bit_name});
      } else {
        int msb = 0, lsb = 0;
        if (std::sscanf(range.c_str(), "[%d:%d]", &msb, &lsb) != 2) {
          std::cout << "activity: FAIL: unread range in: " << line << "\n";
          return 1;
        }
        int step = msb >= lsb ? -1 : 1;
        for (int index = msb;; index += step) {
          indexes.push_back(bits.size());
          bits.push_back(Bit{name + "[" + std::to_string(index) + "]"});
          if (index == lsb) break;
        }
      }
    } else if (word == "$enddefinitions") {
      break;
    }
  }
  if (timescale_ps <= 0) {
    std::cout << "activity: FAIL: the VCD has no timescale\n";
    return 1;
  }
  if (bits.empty()) {
    std::cout << "activity: FAIL: no net under scope " << argv[3] << "\n";
    return 1;
  }

  // Count toggles and time high up to the window's end
  long long end = (long long)(to_ps / timescale_ps + 0.5);
  long long start = -1;
  long long now = 0;
  while (std::getline(vcd, line)) {
    if (line.empty()) continue;
    char head = line[0];
    if (head == '#') {
      now = std::atoll(line.c_str() + 1);
      if (start < 0) start = now;
      if (now >= end) break;
    } else if (head == 'b' || head == 'B') {
      size_t space = line.find(' ');
      if (space == std::string::npos) continue;
      std::string text = line.substr(1, space - 1);
      std::string code = line.substr(space + 1);
      while (!code.empty() && (code.back() == ' ' || code.back() == '\r')) code.pop_back();
      auto found = bits_of.find(code);
      if (found == bits_of.end()) continue;
      const std::vector<int> &indexes = found->second;
      if (text.size() < indexes.size()) {
        char fill = (text[0] == '1' || text[0] == '0') ? '0' : text[0];
        text = std::string(indexes.size() - text.size(), fill) + text;
      }
      for (size_t position = 0; position < indexes.size(); position++) {
        change(bits[indexes[position]], lower(text[position]), now);
      }
    } else if (std::strchr("01xzXZ", head)) {
      std::string code = line.substr(1);
      while (!code.empty() && (code.back() == ' ' || code.back() == '\r')) code.pop_back();
      auto found = bits_of.find(code);
      if (found == bits_of.end()) continue;
      for (int index : found->second) change(bits[index], lower(head), now);
    }
  }
  if (start < 0 || end <= start) {
    std::cout << "activity: FAIL: the VCD holds no time inside the window\n";
    return 1;
  }
  if (now < end) {
    std::cout << "activity: FAIL: the VCD ends at " << now * timescale_ps << " ps, before the window's end\n";
    return 1;
  }

  // Write the rates
  double duration = end - start;
  long long unknown = 0;
  long long toggles = 0;
  FILE *output = std::fopen(argv[2], "w");
  if (!output) {
    std::cout << "activity: FAIL: cannot write " << argv[2] << "\n";
    return 1;
  }
  std::fprintf(output, "# window_ps %.0f %.0f\n", start * timescale_ps, end * timescale_ps);
  for (Bit &bit : bits) {
    if (bit.value == '1') bit.high += end - bit.since;
    if (bit.value != '0' && bit.value != '1') unknown++;
    toggles += bit.toggles;
    double density = bit.toggles / (duration * timescale_ps * 1e-12);
    std::fprintf(output, "%s\t%.6e\t%.6f\n", bit.name.c_str(), density, bit.high / duration);
  }
  std::fclose(output);
  std::printf("activity: %zu nets over %.1f ns, %lld toggles, %lld nets unknown at the end\n", bits.size(),
              duration * timescale_ps / 1e3, toggles, unknown);
  return 0;
}
