// Stuck-at fault simulation and pattern generation

#include <z3++.h>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <iostream>
#include <map>
#include <mutex>
#include <numeric>
#include <optional>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using u64 = uint64_t;
using std::string;
using std::vector;

[[noreturn]] static void fail(const string &message) {
  fprintf(stderr, "engine: %s\n", message.c_str());
  exit(1);
}

static double now() {
  using namespace std::chrono;
  return duration<double>(steady_clock::now().time_since_epoch()).count();
}

// ------------------------------------------------------------------------------------------------------------
// model

enum Op { IN0 = 0, NOT = 100, AND, OR, XOR, ZERO, ONE };
enum Kind { COMB, FLOP, ICG, SRAM };
enum Role { FREE, CLK, TEST_CLK, TCK, TEST_MODE, SCAN_ENABLE, RST_N, TRST_N };

struct Function {
  string name, output;
  vector<string> pins;
  vector<int> rpn;
};

struct Cell {
  string path, type;
  Kind kind;
  int function = -1;
  int out = -1;          // output net (Q, GCLK, comb output), -1 if unconnected
  vector<int> in;        // comb: function pins; flop: D SCD SCE CLK RESET_B; icg: CLK GATE SCE; sram: inputs
  vector<string> sram_pins;
  vector<int> sram_out;
  bool spare = false, scan = false;
  int chain = -1, position = -1;
  int level = 0;
  int region = 0;        // 0 top, 1 to 4 for u_port0 to u_port3
};

struct Load {
  int cell, pin;
};

struct Chain {
  int index, phase;
  string scan_in, scan_out;
  int scan_in_net, scan_out_net;
  vector<int> flops;
};

struct Model {
  vector<string> net_names;
  vector<int> driver;        // cell index, or -1 for a port or constant
  vector<int> pi_of_net;     // index in pis or -1
  vector<vector<Load>> loads;
  vector<int> po_nets;
  vector<string> po_names;
  vector<int> pi_nets;
  vector<string> pi_names;
  vector<Role> pi_roles;
  vector<Function> functions;
  vector<Cell> cells;
  vector<Chain> chains;
  vector<int> order;         // comb and icg cells in level order
  vector<char> clockish;     // net may carry a pulse
  vector<char> is_po;
  std::map<string, int> skipped;
  int const0 = -1, const1 = -1;
};

static vector<string> split(const string &line) {
  vector<string> out;
  std::istringstream stream(line);
  string word;
  while (stream >> word) out.push_back(word);
  return out;
}

static Model read_model(const string &path) {
  Model m;
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  std::map<string, int> function_index;
  std::map<string, int> flop_index;
  string line;
  vector<vector<string>> chain_lines;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    auto f = split(line);
    const string &key = f[0];
    if (key == "nets") {
      int count = std::stoi(f[1]);
      m.net_names.resize(count);
      m.driver.assign(count, -1);
      m.pi_of_net.assign(count, -1);
      m.loads.resize(count);
      m.is_po.assign(count, 0);
    } else if (key == "net") {
      m.net_names[std::stoi(f[1])] = f[2];
      if (f[2] == "<const0>") m.const0 = std::stoi(f[1]);
      if (f[2] == "<const1>") m.const1 = std::stoi(f[1]);
    } else if (key == "skipped") {
      m.skipped[f[1]] = std::stoi(f[2]);
    } else if (key == "func") {
      Function fn;
      fn.name = f[1];
      fn.output = f[2];
      int count = std::stoi(f[3]);
      for (int i = 0; i < count; i++) fn.pins.push_back(f[4 + i]);
      if (f[4 + count] != ":") fail("bad func line: " + line);
      for (size_t i = 5 + count; i < f.size(); i++) {
        const string &t = f[i];
        if (t[0] == 'a') fn.rpn.push_back(std::stoi(t.substr(1)));
        else if (t == "!") fn.rpn.push_back(NOT);
        else if (t == "&") fn.rpn.push_back(AND);
        else if (t == "|") fn.rpn.push_back(OR);
        else if (t == "^") fn.rpn.push_back(XOR);
        else if (t == "0") fn.rpn.push_back(ZERO);
        else if (t == "1") fn.rpn.push_back(ONE);
        else fail("bad function token " + t);
      }
      function_index[fn.name] = m.functions.size();
      m.functions.push_back(fn);
    } else if (key == "pi") {
      int net = std::stoi(f[1]);
      m.pi_of_net[net] = m.pi_nets.size();
      m.pi_nets.push_back(net);
      m.pi_names.push_back(f[2]);
      static const std::map<string, Role> roles = {{"free", FREE}, {"clk", CLK}, {"test_clk", TEST_CLK},
        {"tck", TCK}, {"test_mode", TEST_MODE}, {"scan_enable", SCAN_ENABLE}, {"rst_n", RST_N}, {"trst_n", TRST_N}};
      m.pi_roles.push_back(roles.at(f[3]));
    } else if (key == "po") {
      m.po_nets.push_back(std::stoi(f[1]));
      m.po_names.push_back(f[2]);
      m.is_po[std::stoi(f[1])] = 1;
    } else if (key == "comb" || key == "flop" || key == "icg") {
      Cell c;
      c.path = f[1];
      c.type = f[2];
      c.spare = f.back() == "spare";
      size_t end = f.size() - (c.spare ? 1 : 0);
      vector<int> nets;
      for (size_t i = 3; i < end; i++) nets.push_back(std::stoi(f[i]));
      c.out = nets[0];
      c.in.assign(nets.begin() + 1, nets.end());
      if (key == "comb") {
        c.kind = COMB;
        if (!function_index.count(c.type)) fail("no function for " + c.type);
        c.function = function_index[c.type];
        if (c.in.size() != m.functions[c.function].pins.size()) fail("pin count of " + c.path);
      } else if (key == "flop") {
        c.kind = FLOP;
        c.scan = c.in[1] != -2;
        flop_index[c.path] = m.cells.size();
      } else {
        c.kind = ICG;
      }
      m.cells.push_back(c);
    } else if (key == "sram") {
      Cell c;
      c.path = f[1];
      c.type = f[2];
      c.kind = SRAM;
      size_t i = 3;
      if (f[i] != "out") fail("bad sram line");
      int outs = std::stoi(f[i + 1]);
      for (int k = 0; k < outs; k++) c.sram_out.push_back(std::stoi(f[i + 2 + k]));
      i += 2 + outs;
      if (f[i] != "in") fail("bad sram line");
      int ins = std::stoi(f[i + 1]);
      for (int k = 0; k < ins; k++) {
        const string &pair = f[i + 2 + k];
        size_t eq = pair.rfind('=');
        c.sram_pins.push_back(pair.substr(0, eq));
        c.in.push_back(std::stoi(pair.substr(eq + 1)));
      }
      m.cells.push_back(c);
    } else if (key == "chain") {
      chain_lines.push_back(f);
    } else {
      fail("unknown model line: " + key);
    }
  }

  // regions, drivers and loads
  for (size_t ci = 0; ci < m.cells.size(); ci++) {
    Cell &c = m.cells[ci];
    if (c.path.rfind("u_port", 0) == 0 && c.path.size() > 7 && c.path[7] == '/') c.region = 1 + (c.path[6] - '0');
    auto drive = [&](int net) {
      if (net < 0) return;
      if (m.driver[net] != -1 || m.pi_of_net[net] != -1) fail("net " + m.net_names[net] + " has two drivers");
      m.driver[net] = ci;
    };
    if (c.kind == SRAM) {
      for (int net : c.sram_out) drive(net);
    } else {
      drive(c.out);
    }
    for (size_t p = 0; p < c.in.size(); p++)
      if (c.in[p] >= 0) m.loads[c.in[p]].push_back({(int)ci, (int)p});
  }
  for (size_t n = 0; n < m.net_names.size(); n++) {
    bool loaded = !m.loads[n].empty() || m.is_po[n];
    bool driven = m.driver[n] != -1 || m.pi_of_net[n] != -1 || (int)n == m.const0 || (int)n == m.const1;
    if (loaded && !driven) fail("net " + m.net_names[n] + " has loads but no driver");
  }

  // chains
  std::map<string, int> net_of_name;
  for (size_t i = 0; i < m.pi_nets.size(); i++) net_of_name[m.pi_names[i]] = m.pi_nets[i];
  for (size_t i = 0; i < m.po_nets.size(); i++) net_of_name[m.po_names[i]] = m.po_nets[i];
  for (auto &f : chain_lines) {
    Chain ch;
    ch.index = std::stoi(f[1]);
    ch.scan_in = f[2];
    ch.scan_out = f[3];
    ch.phase = std::stoi(f[4]);
    if (!net_of_name.count(ch.scan_in) || !net_of_name.count(ch.scan_out)) fail("chain ports not found");
    ch.scan_in_net = net_of_name[ch.scan_in];
    ch.scan_out_net = net_of_name[ch.scan_out];
    for (size_t i = 6; i < f.size(); i++) {
      int cell = flop_index.at(f[i]);
      if (m.cells[cell].chain != -1) fail(f[i] + " is on two chains");
      m.cells[cell].chain = m.chains.size();
      m.cells[cell].position = ch.flops.size();
      ch.flops.push_back(cell);
    }
    m.chains.push_back(ch);
  }

  // level order of comb and icg cells
  vector<int> pending(m.cells.size(), 0);
  vector<int> ready;
  for (size_t ci = 0; ci < m.cells.size(); ci++) {
    Cell &c = m.cells[ci];
    if (c.kind != COMB && c.kind != ICG) continue;
    for (int net : c.in) {
      if (net < 0) continue;
      int d = m.driver[net];
      if (d >= 0 && (m.cells[d].kind == COMB || m.cells[d].kind == ICG)) pending[ci]++;
    }
    if (!pending[ci]) ready.push_back(ci);
  }
  while (!ready.empty()) {
    int ci = ready.back();
    ready.pop_back();
    m.order.push_back(ci);
    Cell &c = m.cells[ci];
    if (c.out < 0) continue;
    for (auto &load : m.loads[c.out]) {
      Cell &l = m.cells[load.cell];
      if (l.kind != COMB && l.kind != ICG) continue;
      l.level = std::max(l.level, c.level + 1);
      if (--pending[load.cell] == 0) ready.push_back(load.cell);
    }
  }
  size_t logic = 0;
  for (auto &c : m.cells) logic += (c.kind == COMB || c.kind == ICG);
  if (m.order.size() != logic) fail("combinational loop in the netlist");
  std::stable_sort(m.order.begin(), m.order.end(),
                   [&](int a, int b) { return m.cells[a].level < m.cells[b].level; });

  // nets that can carry a clock pulse
  m.clockish.assign(m.net_names.size(), 0);
  for (size_t i = 0; i < m.pi_nets.size(); i++)
    if (m.pi_roles[i] == CLK || m.pi_roles[i] == TEST_CLK || m.pi_roles[i] == TCK) m.clockish[m.pi_nets[i]] = 1;
  for (int ci : m.order) {
    Cell &c = m.cells[ci];
    if (c.out < 0) continue;
    bool any = false;
    if (c.kind == ICG) any = c.in[0] >= 0 && m.clockish[c.in[0]];
    else
      for (int net : c.in) any |= net >= 0 && m.clockish[net];
    if (any) m.clockish[c.out] = 1;
  }
  for (auto &c : m.cells) {
    if (c.kind == FLOP) {
      for (int p : {0, 1, 2, 4})
        if (c.in[p] >= 0 && m.clockish[c.in[p]]) fail("clock reaches a data pin of " + c.path);
    } else if (c.kind == ICG) {
      for (int p : {1, 2})
        if (c.in[p] >= 0 && m.clockish[c.in[p]]) fail("clock reaches the enable of " + c.path);
    }
  }
  return m;
}

// ------------------------------------------------------------------------------------------------------------
// evaluation

static inline u64 eval_rpn(const Function &fn, const u64 *in) {
  u64 stack[16];
  int top = 0;
  for (int t : fn.rpn) {
    switch (t) {
      case NOT: stack[top - 1] = ~stack[top - 1]; break;
      case AND: top--; stack[top - 1] &= stack[top]; break;
      case OR: top--; stack[top - 1] |= stack[top]; break;
      case XOR: top--; stack[top - 1] ^= stack[top]; break;
      case ZERO: stack[top++] = 0; break;
      case ONE: stack[top++] = ~0ull; break;
      default: stack[top++] = in[t];
    }
  }
  return stack[0];
}

// A frame: the values of every net for 64 lanes (patterns or shift states), static level, clock pulse and the
// lanes in which the value is unknown. Static level and pulse are 0 wherever the value is unknown.
struct Frame {
  vector<u64> s, p, x;
  vector<u64> next, next_x;  // good next state and its unknown lanes, chain flops only
  u64 observe_po = 0;        // lanes whose outputs are strobed
};

struct FaultSite {
  int cell;
  int pin;                   // -1 output, else input index
  int value;
};

struct Engine {
  Model &m;
  explicit Engine(Model &model) : m(model) {}

  // cell output from input values, static and pulse
  void eval_cell(const Cell &c, const u64 *s, const u64 *p, u64 &out_s, u64 &out_p) const {
    if (c.kind == ICG) {
      u64 enable = s[1] | s[2];
      out_s = s[0] & enable;
      out_p = p[0] & enable;
      return;
    }
    const Function &fn = m.functions[c.function];
    out_s = eval_rpn(fn, s);
    u64 any = 0;
    for (size_t i = 0; i < c.in.size(); i++) any |= p[i];
    if (!any) {
      out_p = 0;
      return;
    }
    u64 toggled[8];
    for (size_t i = 0; i < c.in.size(); i++) toggled[i] = s[i] ^ p[i];
    out_p = out_s ^ eval_rpn(fn, toggled);
  }

  // next state of a flop: D SCD SCE CLK RESET_B values, its Q
  static inline u64 flop_next(bool scan, const u64 *s, const u64 *p, u64 q) {
    u64 captured = scan ? ((s[2] & s[1]) | (~s[2] & s[0])) : s[0];
    return s[4] & ((p[3] & captured) | (~p[3] & q));
  }

  // Try every value of the unknown inputs (and of the pulse on a clock input); the lanes in which the result
  // changes are unknown. Past 10 unknown bits every lane with an unknown input is taken as unknown.
  template <typename Evaluate>
  static u64 enumerate(const Model &m, const Cell &c, int pins, const u64 *s, const u64 *p, const u64 *x,
                       const Evaluate &evaluate, u64 &out_s, u64 &out_p) {
    int unknown[8], pulsed[8];
    int count = 0, bits = 0;
    u64 any = 0;
    for (int i = 0; i < pins; i++)
      if (x[i]) {
        unknown[count] = i;
        pulsed[count] = c.in[i] >= 0 && m.clockish[c.in[i]];
        bits += 1 + pulsed[count];
        any |= x[i];
        count++;
      }
    evaluate(s, p, out_s, out_p);
    if (!count) return 0;
    if (bits > 10) return any;
    u64 trial_s[8], trial_p[8], result = 0;
    for (int assignment = 1; assignment < (1 << bits); assignment++) {
      for (int i = 0; i < pins; i++) {
        trial_s[i] = s[i];
        trial_p[i] = p[i];
      }
      int bit = 0;
      for (int k = 0; k < count; k++) {
        u64 mask = x[unknown[k]];
        if ((assignment >> bit++) & 1) trial_s[unknown[k]] |= mask;
        if (pulsed[k] && ((assignment >> bit++) & 1)) trial_p[unknown[k]] |= mask;
      }
      u64 os, op;
      evaluate(trial_s, trial_p, os, op);
      result |= (os ^ out_s) | (op ^ out_p);
    }
    return result;
  }

  // three-valued cell output
  void eval3(const Cell &c, const u64 *s, const u64 *p, const u64 *x, u64 &out_s, u64 &out_p, u64 &out_x) const {
    out_x = enumerate(m, c, c.in.size(), s, p, x,
                      [&](const u64 *ts, const u64 *tp, u64 &os, u64 &op) { eval_cell(c, ts, tp, os, op); },
                      out_s, out_p);
    out_s &= ~out_x;
    out_p &= ~out_x;
  }

  // three-valued next state of a flop from its pins D SCD SCE CLK RESET_B and its Q; only the pulse of CLK counts
  u64 next3(const Cell &c, const u64 *s, const u64 *p, const u64 *x, u64 q, u64 qx, u64 &next) const {
    u64 all_s[6] = {s[0], s[1], s[2], s[3], s[4], q};
    u64 all_p[6] = {p[0], p[1], p[2], p[3], p[4], 0};
    u64 all_x[6] = {x[0], x[1], x[2], x[3], x[4], qx};
    int unknown[6], count = 0;
    u64 any = 0;
    for (int i = 0; i < 6; i++)
      if (all_x[i]) {
        unknown[count++] = i;
        any |= all_x[i];
      }
    next = flop_next(c.scan, all_s, all_p, q);
    if (!count) return 0;
    u64 trial_s[6], trial_p[6], result = 0;
    for (int assignment = 1; assignment < (1 << count); assignment++) {
      for (int i = 0; i < 6; i++) {
        trial_s[i] = all_s[i];
        trial_p[i] = all_p[i];
      }
      for (int k = 0; k < count; k++)
        if ((assignment >> k) & 1) {
          if (unknown[k] == 3) trial_p[3] |= all_x[3];
          else trial_s[unknown[k]] |= all_x[unknown[k]];
        }
      result |= flop_next(c.scan, trial_s, trial_p, trial_s[5]) ^ next;
    }
    next &= ~result;
    return result;
  }

  void gather(const Cell &c, const Frame &f, u64 *s, u64 *p, u64 *x) const {
    for (size_t i = 0; i < c.in.size(); i++) {
      int net = c.in[i];
      if (net < 0) {
        s[i] = p[i] = x[i] = 0;
      } else {
        s[i] = f.s[net];
        p[i] = f.p[net];
        x[i] = f.x[net];
      }
    }
  }

  // Simulate the logic, then take every chain flop's next state
  void simulate(Frame &f) const {
    u64 s[8], p[8], x[8];
    for (int ci : m.order) {
      const Cell &c = m.cells[ci];
      if (c.out < 0) continue;
      gather(c, f, s, p, x);
      eval3(c, s, p, x, f.s[c.out], f.p[c.out], f.x[c.out]);
    }
    f.next.assign(m.cells.size(), 0);
    f.next_x.assign(m.cells.size(), 0);
    for (size_t ci = 0; ci < m.cells.size(); ci++) {
      const Cell &c = m.cells[ci];
      if (c.kind != FLOP) continue;
      gather(c, f, s, p, x);
      u64 q = c.out >= 0 ? f.s[c.out] : 0, qx = c.out >= 0 ? f.x[c.out] : 0;
      f.next_x[ci] = next3(c, s, p, x, q, qx, f.next[ci]);
    }
  }
};

// per-thread scratch for fault propagation
struct Scratch {
  vector<u64> s, p, x;
  vector<uint32_t> stamp;
  vector<uint32_t> queued;
  uint32_t current = 0;
  vector<vector<int>> buckets;
  explicit Scratch(const Model &m) {
    s.resize(m.net_names.size());
    p.resize(m.net_names.size());
    x.resize(m.net_names.size());
    stamp.assign(m.net_names.size(), 0);
    queued.assign(m.cells.size(), 0);
    int levels = 0;
    for (auto &c : m.cells) levels = std::max(levels, c.level + 1);
    buckets.resize(levels + 1);
  }
};

// observation settings of a frame
struct Observe {
  vector<char> *po_net = nullptr;
  u64 po_mask = 0;
  u64 lanes = ~0ull;            // lanes compared at all
};

// What a fault does in a frame: lanes in which a compared bit is known and wrong, and lanes in which a compared
// bit whose good value is known becomes unknown
struct Effect {
  u64 detected = 0, possible = 0;
};

// compared points where the fault leaves an unknown value: a chain flop (its cell index) or an output (-1 - net)
using Points = std::unordered_map<int, u64>;

// Propagate one fault through a simulated frame, three-valued. A fault that asserts a flop's reset also clears its
// Q, so a further pass carries that forward before flops and outputs are compared.
static Effect propagate(const Engine &e, const Frame &f, const FaultSite &fault, Scratch &x, const Observe &o,
                        Points *unknown_points = nullptr) {
  const Model &m = e.m;
  x.current++;
  if (x.current == 0) {
    std::fill(x.stamp.begin(), x.stamp.end(), 0);
    std::fill(x.queued.begin(), x.queued.end(), 0);
    x.current = 1;
  }
  uint32_t cur = x.current;
  int min_level = 1 << 30, max_level = -1;
  vector<int> changed, flops, outputs;

  auto value_s = [&](int net) -> u64 { return net < 0 ? 0 : (x.stamp[net] == cur ? x.s[net] : f.s[net]); };
  auto value_p = [&](int net) -> u64 { return net < 0 ? 0 : (x.stamp[net] == cur ? x.p[net] : f.p[net]); };
  auto value_x = [&](int net) -> u64 { return net < 0 ? 0 : (x.stamp[net] == cur ? x.x[net] : f.x[net]); };

  auto set_net = [&](int net, u64 vs, u64 vp, u64 vx) {
    if (net < 0) return;
    vs &= ~vx;
    vp &= ~vx;
    if (x.stamp[net] == cur) {
      if (x.s[net] == vs && x.p[net] == vp && x.x[net] == vx) return;
    } else if (vs == f.s[net] && vp == f.p[net] && vx == f.x[net]) {
      return;
    }
    x.stamp[net] = cur;
    x.s[net] = vs;
    x.p[net] = vp;
    x.x[net] = vx;
    changed.push_back(net);
  };

  auto schedule_loads = [&](int net) {
    if (o.po_net && (*o.po_net)[net]) outputs.push_back(net);
    for (auto &load : m.loads[net]) {
      const Cell &l = m.cells[load.cell];
      if (x.queued[load.cell] == cur) continue;
      if (l.kind == FLOP) {
        x.queued[load.cell] = cur;
        flops.push_back(load.cell);
      } else if (l.kind == COMB || l.kind == ICG) {
        x.queued[load.cell] = cur;
        x.buckets[l.level].push_back(load.cell);
        min_level = std::min(min_level, l.level);
        max_level = std::max(max_level, l.level);
      }
    }
  };

  const Cell &site = m.cells[fault.cell];
  u64 stuck = fault.value ? ~0ull : 0;
  int site_output = -1;
  auto inputs = [&](int ci, int pins, u64 *s, u64 *p, u64 *u) {
    const Cell &c = m.cells[ci];
    for (int i = 0; i < pins; i++) {
      s[i] = value_s(c.in[i]);
      p[i] = value_p(c.in[i]);
      u[i] = value_x(c.in[i]);
    }
    if (ci == fault.cell && fault.pin >= 0) {
      s[fault.pin] = stuck;
      p[fault.pin] = 0;
      u[fault.pin] = 0;
    }
  };

  if (fault.pin < 0) {
    if (site.out < 0) return {};
    site_output = site.out;
    set_net(site.out, stuck, 0, 0);
  } else if (site.kind == FLOP) {
    x.queued[fault.cell] = cur;
    flops.push_back(fault.cell);
  } else if (site.kind == COMB || site.kind == ICG) {
    if (site.out < 0) return {};
    u64 s[8], p[8], u[8];
    inputs(fault.cell, site.in.size(), s, p, u);
    u64 os, op, ox;
    e.eval3(site, s, p, u, os, op, ox);
    set_net(site.out, os, op, ox);
  }

  size_t reset_checked = 0;
  for (int pass = 0; pass < 8; pass++) {
    for (size_t k = 0; k < changed.size(); k++) schedule_loads(changed[k]);
    changed.clear();
    for (int level = min_level; level <= max_level; level++) {
      auto &bucket = x.buckets[level];
      for (size_t k = 0; k < bucket.size(); k++) {
        int ci = bucket[k];
        const Cell &c = m.cells[ci];
        x.queued[ci] = 0;
        if (c.out < 0 || c.out == site_output) continue;
        u64 s[8], p[8], u[8];
        inputs(ci, c.in.size(), s, p, u);
        u64 os, op, ox;
        e.eval3(c, s, p, u, os, op, ox);
        size_t mark = changed.size();
        set_net(c.out, os, op, ox);
        for (size_t k2 = mark; k2 < changed.size(); k2++) schedule_loads(changed[k2]);
        changed.resize(mark);
      }
      bucket.clear();
    }
    min_level = 1 << 30;
    max_level = -1;

    // flops whose reset the fault asserts read 0 from then on, or an unknown value where it makes the reset unknown
    for (; reset_checked < flops.size(); reset_checked++) {
      int ci = flops[reset_checked];
      const Cell &c = m.cells[ci];
      if (c.chain < 0 || c.out < 0) continue;
      u64 s[8], p[8], u[8];
      inputs(ci, 5, s, p, u);
      u64 good_reset = c.in[4] >= 0 ? f.s[c.in[4]] & ~f.x[c.in[4]] : 0;
      u64 forced = good_reset & ~s[4] & ~u[4];
      u64 unsure = good_reset & u[4];
      if (forced || unsure) set_net(c.out, value_s(c.out) & ~forced, 0, value_x(c.out) | unsure);
    }
    if (changed.empty()) break;
  }

  // compare where the good value is known
  Effect effect;
  auto point = [&](int key, u64 good, u64 good_x, u64 bad, u64 bad_x, u64 mask) {
    effect.detected |= (good ^ bad) & ~good_x & ~bad_x & mask;
    u64 unsure = bad_x & ~good_x & mask;
    effect.possible |= unsure;
    if (unknown_points && unsure) (*unknown_points)[key] |= unsure;
  };
  for (int ci : flops) {
    const Cell &c = m.cells[ci];
    if (c.chain < 0) continue;
    u64 s[8], p[8], u[8];
    inputs(ci, 5, s, p, u);
    u64 next;
    u64 next_x = e.next3(c, s, p, u, value_s(c.out), value_x(c.out), next);
    point(ci, f.next[ci], f.next_x[ci], next, next_x, o.lanes);
  }
  for (int net : outputs) point(-1 - net, f.s[net], f.x[net], value_s(net), value_x(net), o.po_mask & o.lanes);
  return effect;
}

// ------------------------------------------------------------------------------------------------------------
// faults

struct Fault {
  FaultSite site;
  int representative = -1;
  int members = 1;              // uncollapsed faults in its class (representatives only)
  int status = 0;               // see Status
  int pattern = -1;             // first detecting pattern
  bool nonscan = false;
};

enum Status {
  UNDECIDED = 0,
  DETECTED_CHAIN,
  DETECTED,
  POSSIBLE_DETECT,
  UNDETECTABLE_TIED,
  UNDETECTABLE_UNUSED,
  UNDETECTABLE_REDUNDANT,
  UNDETECTABLE_SPARE,
  UNTESTABLE_SRAM,
  UNTESTABLE_CONSTRAINT,
  UNTESTABLE_NONSCAN,
  UNTESTABLE_SHIFT,
  ABORTED,
  STATUS_COUNT
};

static const char *status_name[] = {"undecided", "detected_chain", "detected", "possible_detect", "undetectable_tied",
  "undetectable_unused", "undetectable_redundant", "undetectable_spare", "untestable_sram", "untestable_constraint",
  "untestable_nonscan", "untestable_shift", "aborted"};

static string pin_name(const Model &m, const FaultSite &f) {
  const Cell &c = m.cells[f.cell];
  if (c.kind == COMB) return f.pin < 0 ? m.functions[c.function].output : m.functions[c.function].pins[f.pin];
  if (c.kind == FLOP) {
    static const char *names[] = {"D", "SCD", "SCE", "CLK", "RESET_B"};
    return f.pin < 0 ? "Q" : names[f.pin];
  }
  static const char *icg[] = {"CLK", "GATE", "SCE"};
  return f.pin < 0 ? "GCLK" : icg[f.pin];
}

struct UnionFind {
  vector<int> parent;
  explicit UnionFind(size_t n) : parent(n) { std::iota(parent.begin(), parent.end(), 0); }
  int find(int a) {
    while (parent[a] != a) a = parent[a] = parent[parent[a]];
    return a;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  }
};

static vector<Fault> make_faults(const Model &m) {
  vector<Fault> faults;
  std::map<std::tuple<int, int, int>, int> index;
  for (size_t ci = 0; ci < m.cells.size(); ci++) {
    const Cell &c = m.cells[ci];
    if (c.kind == SRAM) continue;
    int pins = c.kind == FLOP ? (c.scan ? 5 : 5) : c.in.size();
    for (int value = 0; value < 2; value++) {
      index[{(int)ci, -1, value}] = faults.size();
      faults.push_back({{(int)ci, -1, value}});
      for (int pin = 0; pin < pins; pin++) {
        if (c.kind == FLOP && !c.scan && (pin == 1 || pin == 2)) continue;
        index[{(int)ci, pin, value}] = faults.size();
        faults.push_back({{(int)ci, pin, value}});
      }
    }
  }

  // equivalence: controlling inputs of a gate, and a stem with one branch
  UnionFind groups(faults.size());
  for (size_t ci = 0; ci < m.cells.size(); ci++) {
    const Cell &c = m.cells[ci];
    if (c.kind != COMB || c.in.empty()) continue;
    const Function &fn = m.functions[c.function];
    size_t n = c.in.size();
    for (size_t pin = 0; pin < n; pin++) {
      for (int value = 0; value < 2; value++) {
        u64 in[8];
        for (size_t i = 0; i < n; i++) {
          u64 word = 0;
          for (int b = 0; b < 64; b++)
            if ((b >> i) & 1) word |= 1ull << b;
          in[i] = word;
        }
        in[pin] = value ? ~0ull : 0;
        u64 mask = n >= 6 ? ~0ull : ((1ull << (1u << n)) - 1);
        u64 out = eval_rpn(fn, in) & mask;
        if (out == 0) groups.join(index[{(int)ci, (int)pin, value}], index[{(int)ci, -1, 0}]);
        else if (out == mask) groups.join(index[{(int)ci, (int)pin, value}], index[{(int)ci, -1, 1}]);
      }
    }
  }
  for (size_t net = 0; net < m.net_names.size(); net++) {
    int d = m.driver[net];
    if (d < 0 || m.cells[d].kind == SRAM) continue;
    if (m.loads[net].size() != 1 || m.is_po[net]) continue;
    const Load &load = m.loads[net][0];
    const Cell &l = m.cells[load.cell];
    if (l.kind == SRAM) continue;
    for (int value = 0; value < 2; value++)
      groups.join(index[{d, -1, value}], index[{load.cell, load.pin, value}]);
  }
  for (size_t i = 0; i < faults.size(); i++) {
    int r = groups.find(i);
    faults[i].representative = r;
    if (r != (int)i) faults[r].members++;
  }
  return faults;
}

// ------------------------------------------------------------------------------------------------------------
// patterns

struct Pattern {
  int kind;                     // 0 shift, 1 capture, 2 reset
  vector<char> pi;              // per primary input
  vector<char> load;            // per cell (chain flops only meaningful)
};

struct Context {
  Model &m;
  Engine e;
  vector<int> chain_flops;      // all chain flop cells
  vector<int> nonchain_flops;
  explicit Context(Model &model) : m(model), e(model) {
    for (size_t ci = 0; ci < m.cells.size(); ci++) {
      if (m.cells[ci].kind != FLOP) continue;
      if (m.cells[ci].chain >= 0) chain_flops.push_back(ci);
      else nonchain_flops.push_back(ci);
    }
  }

  Frame new_frame() const {
    Frame f;
    f.s.assign(m.net_names.size(), 0);
    f.p.assign(m.net_names.size(), 0);
    f.x.assign(m.net_names.size(), 0);
    if (m.const1 >= 0) f.s[m.const1] = ~0ull;
    return f;
  }

  // Every SRAM output is unknown: the arrays' contents depend on what earlier loads and captures wrote through
  // the BIST ports, which differs between serial and parallel application and from one pattern order to another
  void set_srams(Frame &f) const {
    f.x.assign(m.net_names.size(), 0);
    for (const Cell &c : m.cells) {
      if (c.kind != SRAM) continue;
      for (int net : c.sram_out)
        if (net >= 0) {
          f.s[net] = 0;
          f.x[net] = ~0ull;
        }
    }
  }

  // capture and reset patterns, up to 64, into a frame
  Frame capture_frame(const vector<Pattern> &patterns, size_t first, size_t count) const {
    Frame f = new_frame();
    set_srams(f);
    u64 capture = 0;
    for (size_t b = 0; b < count; b++)
      if (patterns[first + b].kind == 1) capture |= 1ull << b;
    for (size_t i = 0; i < m.pi_nets.size(); i++) {
      int net = m.pi_nets[i];
      u64 word = 0;
      for (size_t b = 0; b < count; b++)
        if (patterns[first + b].pi[i]) word |= 1ull << b;
      switch (m.pi_roles[i]) {
        case CLK: f.s[net] = 0; f.p[net] = capture; break;
        case TEST_CLK: case TCK: case SCAN_ENABLE: f.s[net] = 0; break;
        case TEST_MODE: f.s[net] = ~0ull; break;
        default: f.s[net] = word;
      }
    }
    for (int ci : chain_flops) {
      const Cell &c = m.cells[ci];
      if (c.out < 0) continue;
      u64 word = 0;
      for (size_t b = 0; b < count; b++)
        if (patterns[first + b].load[ci]) word |= 1ull << b;
      f.s[c.out] = word;
    }
    for (int ci : nonchain_flops)
      if (m.cells[ci].out >= 0) f.s[m.cells[ci].out] = 0;
    e.simulate(f);
    f.observe_po = capture & (count == 64 ? ~0ull : ((1ull << count) - 1));
    return f;
  }
};


// ------------------------------------------------------------------------------------------------------------
// SAT test generation

struct SatModel {
  bool relaxed = false;          // test_mode, scan_enable and the phase ring free
  bool sram_observed = false;    // SRAM inputs observed
  bool sram_free = false;        // SRAM outputs free instead of unknown
  bool shift = false;            // test_clk and tck pulse freely, resets and clocks in any combination
};

struct Sat {
  const Model &m;
  z3::context ctx;
  SatModel mode;
  vector<std::optional<z3::expr>> gs_world[2], gp_world[2];
  vector<std::optional<z3::expr>> *gs_now = &gs_world[0], *gp_now = &gp_world[0];
  int world = 0;                 // the SRAM outputs' value in the constrained model

  void set_world(int value) {
    world = value;
    gs_now = &gs_world[value];
    gp_now = &gp_world[value];
  }
  std::optional<z3::expr> capture;
  vector<int> pi_var_net;        // nets whose variables carry the pattern
  unsigned timeout_ms;

  Sat(const Model &model, SatModel settings, unsigned timeout) : m(model), mode(settings), timeout_ms(timeout) {
    for (int w = 0; w < 2; w++) {
      gs_world[w].resize(m.net_names.size());
      gp_world[w].resize(m.net_names.size());
    }
    capture = ctx.bool_const("capture");
  }

  z3::expr var(const string &prefix, int net) { return ctx.bool_const((prefix + std::to_string(net)).c_str()); }

  z3::expr apply(const Function &fn, const vector<z3::expr> &in) {
    vector<z3::expr> stack;
    for (int t : fn.rpn) {
      switch (t) {
        case NOT: stack.back() = !stack.back(); break;
        case AND: { z3::expr b = stack.back(); stack.pop_back(); stack.back() = stack.back() && b; break; }
        case OR: { z3::expr b = stack.back(); stack.pop_back(); stack.back() = stack.back() || b; break; }
        case XOR: { z3::expr b = stack.back(); stack.pop_back(); stack.back() = stack.back() != b; break; }
        case ZERO: stack.push_back(ctx.bool_val(false)); break;
        case ONE: stack.push_back(ctx.bool_val(true)); break;
        default: stack.push_back(in[t]);
      }
    }
    return stack.back();
  }

  // good static value and pulse of a net
  z3::expr good_s(int net) {
    if (net < 0) return ctx.bool_val(false);
    if ((*gs_now)[net]) return *(*gs_now)[net];
    build_good(net);
    return *(*gs_now)[net];
  }
  z3::expr good_p(int net) {
    if (net < 0 || !m.clockish[net]) return ctx.bool_val(false);
    if ((*gp_now)[net]) return *(*gp_now)[net];
    build_good(net);
    return *(*gp_now)[net];
  }

  void build_good(int net) {
    z3::expr s = ctx.bool_val(false), p = ctx.bool_val(false);
    if (net == m.const1) {
      s = ctx.bool_val(true);
    } else if (m.pi_of_net[net] >= 0) {
      switch (m.pi_roles[m.pi_of_net[net]]) {
        case CLK: p = *capture; break;
        case TEST_CLK: case TCK: if (mode.shift) p = var("pulse", net); break;
        case TEST_MODE: s = mode.relaxed ? var("pi", net) : ctx.bool_val(true); break;
        case SCAN_ENABLE: s = mode.relaxed ? var("pi", net) : ctx.bool_val(false); break;
        default: s = var("pi", net);
      }
    } else if (m.driver[net] >= 0) {
      const Cell &c = m.cells[m.driver[net]];
      if (c.kind == FLOP) {
        if (c.chain >= 0 || (mode.relaxed && !c.spare)) s = var("q", net);
      } else if (c.kind == SRAM) {
        s = mode.sram_free ? var("sram", net) : ctx.bool_val(world == 1);
      } else {
        vector<z3::expr> in_s, in_p;
        bool pulse = false;
        for (int n : c.in) {
          in_s.push_back(good_s(n));
          in_p.push_back(good_p(n));
          pulse |= n >= 0 && m.clockish[n];
        }
        eval(c, in_s, in_p, pulse, s, p);
      }
    }
    (*gs_now)[net] = s;
    (*gp_now)[net] = p;
  }

  void eval(const Cell &c, const vector<z3::expr> &in_s, const vector<z3::expr> &in_p, bool pulse, z3::expr &s,
            z3::expr &p) {
    if (c.kind == ICG) {
      z3::expr enable = in_s[1] || in_s[2];
      s = in_s[0] && enable;
      p = in_p[0] && enable;
      return;
    }
    const Function &fn = m.functions[c.function];
    s = apply(fn, in_s);
    if (!pulse) {
      p = ctx.bool_val(false);
      return;
    }
    vector<z3::expr> toggled;
    for (size_t i = 0; i < in_s.size(); i++) toggled.push_back(in_s[i] != in_p[i]);
    p = s != apply(fn, toggled);
  }

  z3::expr next_state(const Cell &c, const vector<z3::expr> &s, const vector<z3::expr> &p, const z3::expr &q) {
    z3::expr captured = c.scan ? z3::ite(s[2], s[1], s[0]) : s[0];
    return s[4] && z3::ite(p[3], captured, q);
  }

  // 1 test found, 0 none exists, -1 undecided; on 1 fills pi and load
  int solve(const FaultSite &fault, vector<char> &pi, vector<char> &load, int &kind, vector<int> &cells_loaded,
            std::mt19937_64 &random) {
    // nets the fault can change, flops and outputs that see them
    const Cell &site = m.cells[fault.cell];
    z3::expr stuck = ctx.bool_val(fault.value == 1);
    std::unordered_map<int, char> affected;
    std::unordered_map<int, std::pair<z3::expr, z3::expr>> faulty;
    vector<int> queue, observed_flops, observed_outputs, observed_srams;
    std::unordered_map<int, char> flop_seen;
    auto touch = [&](int net) {
      if (net >= 0 && !affected.count(net)) {
        affected[net] = 1;
        queue.push_back(net);
      }
    };
    auto see_flop = [&](int ci) {
      if (!flop_seen.count(ci)) {
        flop_seen[ci] = 1;
        if (m.cells[ci].chain >= 0) observed_flops.push_back(ci);
      }
    };
    if (fault.pin < 0 || site.kind != FLOP) {
      if (site.out < 0) return 0;
      touch(site.out);
    } else {
      see_flop(fault.cell);
      if (fault.pin == 4 && fault.value == 0 && site.chain >= 0) touch(site.out);
    }
    for (size_t k = 0; k < queue.size(); k++) {
      int net = queue[k];
      if (m.is_po[net]) observed_outputs.push_back(net);
      for (auto &load : m.loads[net]) {
        const Cell &l = m.cells[load.cell];
        if (l.kind == FLOP) {
          see_flop(load.cell);
          if (load.pin == 4 && l.chain >= 0) touch(l.out);
        } else if (l.kind == SRAM) {
          if (mode.sram_observed) observed_srams.push_back(net);
        } else {
          touch(l.out);
        }
      }
    }

    // faulty values on demand
    std::function<std::pair<z3::expr, z3::expr>(int)> bad;
    auto flop_pins = [&](int ci, vector<z3::expr> &s, vector<z3::expr> &p) {
      const Cell &c = m.cells[ci];
      for (int i = 0; i < 5; i++) {
        auto v = bad(c.in[i]);
        s.push_back(v.first);
        p.push_back(v.second);
      }
      if (ci == fault.cell && fault.pin >= 0) {
        s[fault.pin] = stuck;
        p[fault.pin] = ctx.bool_val(false);
      }
    };
    bad = [&](int net) -> std::pair<z3::expr, z3::expr> {
      if (net < 0) return {ctx.bool_val(false), ctx.bool_val(false)};
      if (!affected.count(net)) return {good_s(net), good_p(net)};
      auto it = faulty.find(net);
      if (it != faulty.end()) return it->second;
      const Cell &c = m.cells[m.driver[net]];
      std::pair<z3::expr, z3::expr> result{ctx.bool_val(false), ctx.bool_val(false)};
      if (fault.pin < 0 && m.driver[net] == fault.cell) {
        result = {stuck, ctx.bool_val(false)};
      } else if (c.kind == FLOP) {
        bool held = m.driver[net] == fault.cell && fault.pin == 4;
        z3::expr reset = held ? stuck : bad(c.in[4]).first;
        result = {good_s(net) && reset, ctx.bool_val(false)};
      } else {
        vector<z3::expr> in_s, in_p;
        bool pulse = false;
        for (size_t i = 0; i < c.in.size(); i++) {
          int n = c.in[i];
          if (m.driver[net] == fault.cell && (int)i == fault.pin) {
            in_s.push_back(stuck);
            in_p.push_back(ctx.bool_val(false));
            continue;
          }
          auto v = bad(n);
          in_s.push_back(v.first);
          in_p.push_back(v.second);
          pulse |= n >= 0 && m.clockish[n];
        }
        z3::expr s = ctx.bool_val(false), p = ctx.bool_val(false);
        eval(c, in_s, in_p, pulse, s, p);
        result = {s, p};
      }
      faulty.emplace(net, result);
      return result;
    };

    // In the constrained model the SRAM outputs are unknown: a point counts where the fault changes it both with
    // every SRAM output 0 and with every one 1, and its good value is the same in both
    int worlds = mode.sram_free ? 1 : 2;
    vector<vector<z3::expr>> by_world(worlds);
    vector<vector<z3::expr>> good_by_world(worlds);
    for (int w = 0; w < worlds; w++) {
      set_world(w);
      faulty.clear();
      for (int ci : observed_flops) {
        const Cell &c = m.cells[ci];
        vector<z3::expr> s, p, f_s, f_p;
        for (int i = 0; i < 5; i++) {
          s.push_back(good_s(c.in[i]));
          p.push_back(good_p(c.in[i]));
        }
        flop_pins(ci, f_s, f_p);
        z3::expr q = c.out >= 0 ? good_s(c.out) : ctx.bool_val(false);
        z3::expr fq = c.out >= 0 ? bad(c.out).first : ctx.bool_val(false);
        z3::expr good = next_state(c, s, p, q);
        good_by_world[w].push_back(good);
        by_world[w].push_back(good != next_state(c, f_s, f_p, fq));
      }
      for (int net : observed_outputs) {
        good_by_world[w].push_back(good_s(net));
        by_world[w].push_back((mode.shift ? ctx.bool_val(true) : *capture) && (good_s(net) != bad(net).first));
      }
      for (int net : observed_srams) {
        good_by_world[w].push_back(good_s(net));
        by_world[w].push_back(good_s(net) != bad(net).first);
      }
    }
    set_world(0);
    vector<z3::expr> differences;
    for (size_t k = 0; k < by_world[0].size(); k++) {
      if (worlds == 1) differences.push_back(by_world[0][k]);
      else differences.push_back(by_world[0][k] && by_world[1][k] && (good_by_world[0][k] == good_by_world[1][k]));
    }
    if (differences.empty()) return 0;

    z3::solver solver(ctx);
    z3::params params(ctx);
    params.set("timeout", timeout_ms);
    solver.set(params);
    z3::expr_vector any(ctx);
    for (auto &d : differences) any.push_back(d);
    solver.add(z3::mk_or(any));
    // capture patterns run with both resets released, reset patterns assert one
    int rst = -1, trst = -1;
    for (size_t i = 0; i < m.pi_nets.size(); i++) {
      if (m.pi_roles[i] == RST_N) rst = m.pi_nets[i];
      if (m.pi_roles[i] == TRST_N) trst = m.pi_nets[i];
    }
    z3::expr released = good_s(rst) && good_s(trst);
    if (!mode.shift) solver.add(*capture == released);
    z3::check_result result = solver.check();
    if (result == z3::unsat) return 0;
    if (result == z3::unknown) return -1;
    z3::model model = solver.get_model();
    auto value = [&](const z3::expr &v) -> int {
      z3::expr r = model.eval(v, false);
      if (r.is_true()) return 1;
      if (r.is_false()) return 0;
      return (int)(random() & 1);
    };
    kind = value(*capture) ? 1 : 2;
    for (size_t i = 0; i < m.pi_nets.size(); i++) {
      Role role = m.pi_roles[i];
      if (role == FREE || role == RST_N || role == TRST_N) {
        int net = m.pi_nets[i];
        pi[i] = gs_world[0][net] ? value(var("pi", net)) : (role == FREE ? (int)(random() & 1) : 1);
      }
    }
    if (kind == 1) {
      for (size_t i = 0; i < m.pi_nets.size(); i++)
        if (m.pi_roles[i] == RST_N || m.pi_roles[i] == TRST_N) pi[i] = 1;
    }
    for (int ci : cells_loaded) {
      int net = m.cells[ci].out;
      load[ci] = (net >= 0 && gs_world[0][net]) ? value(var("q", net)) : (int)(random() & 1);
    }
    return 1;
  }
};

// ------------------------------------------------------------------------------------------------------------
// main flow

struct Options {
  string model, patterns, report, faults_out, sample, pins;
  unsigned seed = 1;
  int threads = 8;
  int max_random_batches = 400;
  unsigned sat_timeout_ms = 20000;
  int sample_detected = 50, sample_undetected = 20;
  unsigned sample_seed = 0;
  string sample_points;
};

// work item i always goes to thread i % threads, so that each solver sees the same sequence on every run
static void parallel_static(int threads, size_t count, const std::function<void(int, size_t)> &body) {
  vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t] {
      for (size_t i = t; i < count; i += threads) body(t, i);
    });
  for (auto &th : pool) th.join();
}

static void parallel_for(int threads, size_t count, const std::function<void(int, size_t)> &body) {
  std::atomic<size_t> next(0);
  vector<std::thread> pool;
  for (int t = 0; t < threads; t++)
    pool.emplace_back([&, t] {
      while (true) {
        size_t i = next.fetch_add(1);
        if (i >= count) break;
        body(t, i);
      }
    });
  for (auto &th : pool) th.join();
}

int main(int argc, char **argv) {
  Options opt;
  for (int i = 1; i < argc; i++) {
    string a = argv[i];
    auto next = [&]() -> string {
      if (i + 1 >= argc) fail("missing value after " + a);
      return argv[++i];
    };
    if (a == "--model") opt.model = next();
    else if (a == "--patterns") opt.patterns = next();
    else if (a == "--report") opt.report = next();
    else if (a == "--faults") opt.faults_out = next();
    else if (a == "--sample") opt.sample = next();
    else if (a == "--sample-seed") opt.sample_seed = std::stoul(next());
    else if (a == "--sample-points") opt.sample_points = next();
    else if (a == "--pins") opt.pins = next();
    else if (a == "--seed") opt.seed = std::stoul(next());
    else if (a == "--threads") opt.threads = std::stoi(next());
    else if (a == "--random-batches") opt.max_random_batches = std::stoi(next());
    else if (a == "--sat-timeout") opt.sat_timeout_ms = std::stoul(next());
    else fail("unknown option " + a);
  }
  if (opt.model.empty() || opt.patterns.empty() || opt.report.empty()) fail("need --model --patterns --report");
  double start = now();

  Model m = read_model(opt.model);
  Context cx(m);
  int depth = 0;
  for (auto &c : m.cells) depth = std::max(depth, c.level);
  printf("engine: logic depth %d\n", depth);
  printf("engine: %zu cells, %zu nets, %zu chains, %zu chain flops, %zu other flops, %zu inputs, %zu outputs\n",
         m.cells.size(), m.net_names.size(), m.chains.size(), cx.chain_flops.size(), cx.nonchain_flops.size(),
         m.pi_nets.size(), m.po_nets.size());
  fflush(stdout);

  vector<Fault> faults = make_faults(m);
  vector<int> reps;
  for (size_t i = 0; i < faults.size(); i++)
    if (faults[i].representative == (int)i) reps.push_back(i);
  printf("engine: %zu faults, %zu after collapsing\n", faults.size(), reps.size());
  fflush(stdout);

  // nets with a structural path to an observed pin, and nets that reach the phase ring's flops
  vector<char> observable(m.net_names.size(), 0), reaches_ring(m.net_names.size(), 0);
  {
    auto mark_back = [&](vector<char> &mark, vector<int> stack) {
      while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        int d = m.driver[n];
        if (d < 0) continue;
        const Cell &c = m.cells[d];
        if (c.kind != COMB && c.kind != ICG) continue;
        for (int in : c.in)
          if (in >= 0 && !mark[in]) {
            mark[in] = 1;
            stack.push_back(in);
          }
      }
    };
    vector<int> seeds, ring_seeds;
    for (size_t ci = 0; ci < m.cells.size(); ci++) {
      const Cell &c = m.cells[ci];
      if (c.kind != FLOP && c.kind != SRAM) continue;
      bool ring = c.kind == FLOP && c.chain < 0 && !c.spare;
      bool observed = c.kind == SRAM || c.chain >= 0;
      for (int n : c.in) {
        if (n < 0) continue;
        if (observed && !observable[n]) { observable[n] = 1; seeds.push_back(n); }
        if (ring && !reaches_ring[n]) { reaches_ring[n] = 1; ring_seeds.push_back(n); }
      }
    }
    for (int n : m.po_nets)
      if (!observable[n]) { observable[n] = 1; seeds.push_back(n); }
    mark_back(observable, seeds);
    mark_back(reaches_ring, ring_seeds);
    size_t count = 0;
    for (size_t i = 0; i < faults.size(); i++) {
      const Cell &c = m.cells[faults[i].site.cell];
      bool ring;
      if (c.kind == FLOP) ring = faults[i].site.pin >= 0 ? (c.chain < 0 && !c.spare) : (c.out >= 0 && reaches_ring[c.out]);
      else ring = c.out >= 0 && reaches_ring[c.out];
      faults[i].nonscan = ring;
      count += ring && faults[i].representative == (int)i;
    }
    printf("engine: %zu collapsed faults reach the phase ring\n", count);
  }

  // Chain tests: a load of a repeated stream, unloaded without capture. Pattern 0 repeats 0011, which moves every
  // flop both ways. A flop whose D follows a flop a multiple of four places away reads the same bit at D as at SCD
  // all through that stream, so an SCE stuck-at-0 fault goes unseen. Patterns 1 and 2 repeat m-sequences of 15 and
  // 7 bits, which leave only the multiples of 420 places. The streams are in shift order, and a flop's load bit is
  // the stream read backwards.
  const vector<string> chain_streams = {"1100", "000100110101111", "0010111"};
  const size_t chain_tests = chain_streams.size();
  vector<Frame> shift_frames;
  vector<u64> shift_lanes;
  {
    // the phase ring from its reset state, one test_clk pulse a step
    vector<vector<char>> ring(5, vector<char>(m.cells.size(), 0));
    for (int step = 0; step < 5; step++) {
      Frame f = cx.new_frame();
      for (size_t i = 0; i < m.pi_nets.size(); i++) {
        int net = m.pi_nets[i];
        switch (m.pi_roles[i]) {
          case TEST_CLK: f.p[net] = ~0ull; break;
          case TEST_MODE: case SCAN_ENABLE: case RST_N: case TRST_N: f.s[net] = ~0ull; break;
          default: break;
        }
      }
      for (int ci : cx.nonchain_flops)
        if (m.cells[ci].out >= 0) f.s[m.cells[ci].out] = ring[step][ci] ? ~0ull : 0;
      cx.e.simulate(f);
      if (step == 4) break;
      for (int ci : cx.nonchain_flops) ring[step + 1][ci] = f.next[ci] & 1;
    }
    for (int ci : cx.nonchain_flops)
      if (ring[4][ci] != ring[0][ci]) fail("the phase ring does not return to its start after four pulses");

    size_t errors = 0;
    for (const string &stream : chain_streams) {
      int period = stream.size();
      u64 lanes = 4 * period == 64 ? ~0ull : (1ull << (4 * period)) - 1;
      u64 phase_lanes = (1ull << period) - 1;
      auto bit = [&](int t) { return stream[((t % period) + period) % period] == '1'; };
      Frame shift = cx.new_frame();
      cx.set_srams(shift);
      for (size_t i = 0; i < m.pi_nets.size(); i++) {
        int net = m.pi_nets[i];
        switch (m.pi_roles[i]) {
          case TEST_CLK: shift.p[net] = lanes; break;
          case TEST_MODE: case SCAN_ENABLE: case RST_N: case TRST_N: shift.s[net] = ~0ull; break;
          default: break;
        }
      }
      for (int ci : cx.nonchain_flops) {
        u64 word = 0;
        for (int k = 0; k < 4; k++)
          if (ring[k][ci]) word |= phase_lanes << (period * k);
        if (m.cells[ci].out >= 0) shift.s[m.cells[ci].out] = word;
      }
      // Lane period * k + t is the pulse of phase k at offset t of the stream. By then the chains of the earlier
      // phases have shifted once more than the others in the same test_clk round.
      for (auto &ch : m.chains) {
        auto offset = [&](int b) { return b % period + (ch.phase < b / period ? 1 : 0); };
        u64 in_word = 0;
        for (int b = 0; b < 4 * period; b++)
          if (bit(offset(b))) in_word |= 1ull << b;
        shift.s[ch.scan_in_net] = in_word;
        for (size_t pos = 0; pos < ch.flops.size(); pos++) {
          u64 word = 0;
          for (int b = 0; b < 4 * period; b++)
            if (bit(offset(b) - 1 - (int)pos)) word |= 1ull << b;
          int net = m.cells[ch.flops[pos]].out;
          if (net >= 0) shift.s[net] = word;
        }
      }
      cx.e.simulate(shift);

      // every chain shifts by one on its own phase and holds on the others
      for (auto &ch : m.chains) {
        u64 own_phase = phase_lanes << (period * ch.phase);
        for (size_t pos = 0; pos < ch.flops.size(); pos++) {
          int ci = ch.flops[pos];
          const Cell &c = m.cells[ci];
          u64 before = pos == 0 ? shift.s[ch.scan_in_net] : shift.s[m.cells[ch.flops[pos - 1]].out];
          u64 held = c.out >= 0 ? shift.s[c.out] : 0;
          u64 expected = ((before & own_phase) | (held & ~own_phase)) & lanes;
          if ((shift.next[ci] & lanes) != expected || (shift.next_x[ci] & lanes)) {
            if (errors < 10)
              printf("engine: chain %d position %zu (%s) does not shift\n", ch.index, pos, c.path.c_str());
            errors++;
          }
        }
        int last = m.cells[ch.flops.back()].out;
        if (((shift.s[ch.scan_out_net] ^ shift.s[last]) & lanes) != 0) {
          printf("engine: chain %d scan_out is not its last flop\n", ch.index);
          errors++;
        }
      }
      shift_frames.push_back(std::move(shift));
      shift_lanes.push_back(lanes);
    }
    if (errors) fail(std::to_string(errors) + " shift errors in the chain test frames");
    printf("engine: chain test frames shift all %zu chains correctly, %zu streams\n", m.chains.size(),
           chain_streams.size());
  }

  // outputs strobed in shift: scan_out only
  vector<char> scan_out_net(m.net_names.size(), 0), po_net(m.net_names.size(), 0);
  for (auto &ch : m.chains) scan_out_net[ch.scan_out_net] = 1;
  for (int net : m.po_nets) po_net[net] = 1;

  vector<Scratch> scratch;
  for (int t = 0; t < opt.threads; t++) scratch.emplace_back(m);

  // faults found by the chain tests, and those that only make a shifted bit unknown
  vector<char> possible(faults.size(), 0);
  vector<int> possible_pattern(faults.size(), -1);
  {
    vector<int> found(reps.size(), -1), unsure(reps.size(), -1);
    parallel_for(opt.threads, reps.size(), [&](int t, size_t i) {
      for (size_t k = 0; k < chain_tests; k++) {
        Observe o;
        o.po_net = &scan_out_net;
        o.po_mask = shift_lanes[k];
        o.lanes = shift_lanes[k];
        Effect effect = propagate(cx.e, shift_frames[k], faults[reps[i]].site, scratch[t], o);
        if (effect.detected) {
          found[i] = k;
          return;
        }
        if (effect.possible && unsure[i] < 0) unsure[i] = k;
      }
    });
    vector<size_t> count(chain_tests, 0);
    for (size_t i = 0; i < reps.size(); i++) {
      if (found[i] >= 0) {
        faults[reps[i]].status = DETECTED_CHAIN;
        faults[reps[i]].pattern = found[i];
        count[found[i]]++;
      } else if (unsure[i] >= 0) {
        possible[reps[i]] = 1;
        possible_pattern[reps[i]] = unsure[i];
      }
    }
    for (size_t k = 0; k < chain_tests; k++)
      printf("engine: chain test %zu (%s repeated) detects %zu faults%s (%.1f s)\n", k, chain_streams[k].c_str(),
             count[k], k ? " more" : "", now() - start);
    fflush(stdout);
  }

  // the chain tests come first
  vector<Pattern> patterns;
  for (const string &stream : chain_streams) {
    int period = stream.size();
    Pattern p;
    p.kind = 0;
    p.pi.assign(m.pi_nets.size(), 0);
    for (size_t i = 0; i < m.pi_nets.size(); i++)
      if (m.pi_roles[i] == RST_N || m.pi_roles[i] == TRST_N) p.pi[i] = 1;
    p.load.assign(m.cells.size(), 0);
    for (auto &ch : m.chains)
      for (int pos = 0; pos < (int)ch.flops.size(); pos++)
        p.load[ch.flops[pos]] = stream[(((-1 - pos) % period) + period) % period] == '1';
    patterns.push_back(p);
  }

  std::mt19937_64 random(opt.seed);
  auto undetected = [&]() {
    vector<int> out;
    for (int r : reps)
      if (faults[r].status == UNDECIDED) out.push_back(r);
    return out;
  };

  // simulate a block of patterns against the open faults, keeping patterns that detect something
  auto grade = [&](vector<Pattern> &block, bool keep_useful) -> size_t {
    Frame f = cx.capture_frame(block, 0, block.size());
    Observe o;
    o.po_net = &po_net;
    o.po_mask = f.observe_po;
    vector<int> open = undetected();
    vector<u64> hits(open.size(), 0);
    parallel_for(opt.threads, open.size(), [&](int t, size_t i) {
      hits[i] = propagate(cx.e, f, faults[open[i]].site, scratch[t], o).detected;
    });
    u64 useful = 0;
    for (size_t i = 0; i < open.size(); i++)
      if (hits[i]) useful |= 1ull << __builtin_ctzll(hits[i]);
    vector<int> index(block.size(), -1);
    for (size_t b = 0; b < block.size(); b++) {
      if (keep_useful && !((useful >> b) & 1)) continue;
      index[b] = patterns.size();
      patterns.push_back(block[b]);
    }
    size_t found = 0;
    for (size_t i = 0; i < open.size(); i++) {
      if (!hits[i]) continue;
      int b = __builtin_ctzll(hits[i]);
      faults[open[i]].status = DETECTED;
      faults[open[i]].pattern = index[b];
      found++;
    }
    return found;
  };

  // random patterns, one in sixteen a reset pattern
  size_t rst_index = 0, trst_index = 0;
  for (size_t i = 0; i < m.pi_nets.size(); i++) {
    if (m.pi_roles[i] == RST_N) rst_index = i;
    if (m.pi_roles[i] == TRST_N) trst_index = i;
  }
  auto random_pattern = [&](int kind) {
    Pattern p;
    p.kind = kind;
    p.pi.resize(m.pi_nets.size());
    for (size_t i = 0; i < m.pi_nets.size(); i++) p.pi[i] = random() & 1;
    p.load.assign(m.cells.size(), 0);
    for (int ci : cx.chain_flops) p.load[ci] = random() & 1;
    p.pi[rst_index] = 1;
    p.pi[trst_index] = 1;
    if (kind == 2) {
      int which = random() % 3;
      if (which != 1) p.pi[rst_index] = 0;
      if (which != 0) p.pi[trst_index] = 0;
    }
    return p;
  };
  size_t total_faults = reps.size();
  int quiet = 0;
  for (int batch = 0; batch < opt.max_random_batches; batch++) {
    vector<Pattern> block;
    for (int b = 0; b < 64; b++) block.push_back(random_pattern((b % 16 == 15) ? 2 : 1));
    size_t found = grade(block, true);
    size_t open = undetected().size();
    if (batch % 10 == 0 || found == 0)
      printf("engine: random batch %d: %zu new, %zu open of %zu, %zu patterns (%.1f s)\n", batch, found, open,
             total_faults, patterns.size(), now() - start);
    fflush(stdout);
    quiet = found < total_faults / 20000 + 1 ? quiet + 1 : 0;
    if (quiet >= 4) break;
  }

  // deterministic patterns for the rest, 64 faults a round
  vector<int> cells_loaded = cx.chain_flops;
  vector<std::unique_ptr<Sat>> solvers;
  for (int t = 0; t < opt.threads; t++) solvers.emplace_back(new Sat(m, SatModel{}, opt.sat_timeout_ms));
  {
    size_t proved = 0, aborted = 0, unconfirmed = 0;
    int round = 0;
    while (true) {
      vector<int> open = undetected();
      if (open.empty()) break;
      size_t take = std::min<size_t>(open.size(), 64);
      vector<int> result(take, 0);
      vector<Pattern> found(take);
      vector<unsigned> seeds(take);
      for (size_t k = 0; k < take; k++) seeds[k] = random();
      parallel_static(opt.threads, take, [&](int t, size_t k) {
        Pattern p;
        p.pi.assign(m.pi_nets.size(), 0);
        p.load.assign(m.cells.size(), 0);
        std::mt19937_64 fill(seeds[k]);
        int kind = 1;
        result[k] = solvers[t]->solve(faults[open[k]].site, p.pi, p.load, kind, cells_loaded, fill);
        p.kind = kind;
        found[k] = std::move(p);
      });
      vector<Pattern> block;
      for (size_t k = 0; k < take; k++) {
        if (result[k] == 1) block.push_back(std::move(found[k]));
        else if (result[k] == 0) {
          faults[open[k]].status = UNDETECTABLE_REDUNDANT;
          proved++;
        } else {
          faults[open[k]].status = ABORTED;
          aborted++;
        }
      }
      size_t detected = block.empty() ? 0 : grade(block, true);
      for (size_t k = 0; k < take; k++)
        if (result[k] == 1 && faults[open[k]].status == UNDECIDED) {
          if (unconfirmed++ < 10)
            printf("engine: the test found for %s/%s stuck-at-%d does not detect it in simulation\n",
                   m.cells[faults[open[k]].site.cell].path.c_str(), pin_name(m, faults[open[k]].site).c_str(),
                   faults[open[k]].site.value);
          faults[open[k]].status = ABORTED;
          aborted++;
        }
      if (round % 10 == 0)
        printf("engine: round %d: %zu tests, %zu detected, %zu without a test, %zu undecided, %zu open (%.1f s)\n",
               round, block.size(), detected, proved, aborted, undetected().size(), now() - start);
      fflush(stdout);
      round++;
    }
    printf("engine: deterministic phase done: %zu without a test, %zu undecided (%zu of them with a solver's test "
           "that leaves the compared bits unknown in simulation), %zu patterns (%.1f s)\n", proved, aborted,
           unconfirmed, patterns.size(), now() - start);
  }
  solvers.clear();

  // Classify the faults without a test. With test_mode, scan_enable and the SRAM outputs free and the SRAM inputs
  // observed, a fault with no test there is tried once more with test_clk and tck pulsing as well, since an SCE or
  // clock gate fault shows only in shift; one that has a test only then is left to the chain tests. The others
  // are tried with only the SRAMs freed.
  {
    vector<int> todo;
    for (int r : reps)
      if (faults[r].status == UNDETECTABLE_REDUNDANT) todo.push_back(r);
    vector<std::unique_ptr<Sat>> relaxed, shifted, observed;
    for (int t = 0; t < opt.threads; t++) {
      relaxed.emplace_back(new Sat(m, SatModel{true, true, true}, opt.sat_timeout_ms));
      shifted.emplace_back(new Sat(m, SatModel{true, true, true, true}, opt.sat_timeout_ms));
      observed.emplace_back(new Sat(m, SatModel{false, true, true}, opt.sat_timeout_ms));
    }
    vector<int> outcome(todo.size(), 0);
    parallel_static(opt.threads, todo.size(), [&](int t, size_t k) {
      const Fault &f = faults[todo[k]];
      vector<char> pi(m.pi_nets.size()), load(m.cells.size());
      int kind = 1;
      std::mt19937_64 fill(k);
      vector<int> none;
      if (f.nonscan) {
        outcome[k] = UNTESTABLE_NONSCAN;
        return;
      }
      int any = relaxed[t]->solve(f.site, pi, load, kind, none, fill);
      if (any == 0) {
        int shift = shifted[t]->solve(f.site, pi, load, kind, none, fill);
        outcome[k] = shift == 0 ? UNDETECTABLE_REDUNDANT : shift == 1 ? UNTESTABLE_SHIFT : ABORTED;
        return;
      }
      int sram = observed[t]->solve(f.site, pi, load, kind, none, fill);
      outcome[k] = sram == 1 ? UNTESTABLE_SRAM : (any == 1 ? UNTESTABLE_CONSTRAINT : ABORTED);
    });
    size_t shift_only = 0;
    for (size_t k = 0; k < todo.size(); k++) {
      faults[todo[k]].status = outcome[k];
      shift_only += outcome[k] == UNTESTABLE_SHIFT;
    }
    printf("engine: classified %zu faults without a test, %zu of them testable in shift alone (%.1f s)\n",
           todo.size(), shift_only, now() - start);
  }

  // structural subclasses of the undetectable faults
  {
    for (int r : reps) {
      Fault &f = faults[r];
      if (f.status != UNDETECTABLE_REDUNDANT) continue;
      const Cell &c = m.cells[f.site.cell];
      int net = f.site.pin < 0 ? c.out : c.in[f.site.pin];
      bool used;
      if (c.kind == FLOP) used = f.site.pin < 0 ? (net >= 0 && observable[net]) : (c.chain >= 0 || !c.spare);
      else used = c.out >= 0 && observable[c.out];
      if (!used || net < 0) {
        f.status = UNDETECTABLE_UNUSED;
        continue;
      }
      int d = m.driver[net];
      bool tied = net == m.const0 || net == m.const1 ||
                  (d >= 0 && m.cells[d].kind == COMB && m.cells[d].in.empty());
      if (tied && f.site.pin >= 0) f.status = UNDETECTABLE_TIED;
      if (tied && f.site.pin < 0) f.status = UNDETECTABLE_TIED;
    }
  }

  // spare cells and their ties are a class of their own
  {
    size_t spare = 0;
    for (int r : reps) {
      Fault &f = faults[r];
      if (!m.cells[f.site.cell].spare) continue;
      if (f.status == UNDETECTABLE_TIED || f.status == UNDETECTABLE_UNUSED || f.status == UNDETECTABLE_REDUNDANT) {
        f.status = UNDETECTABLE_SPARE;
        spare++;
      } else {
        printf("engine: spare cell fault %s/%s stuck-at-%d is %s\n", m.cells[f.site.cell].path.c_str(),
               pin_name(m, f.site).c_str(), f.site.value, status_name[f.status]);
      }
    }
    printf("engine: %zu collapsed faults on spare cells\n", spare);
  }

  // drop patterns that the later ones make redundant
  size_t before_compaction = patterns.size();
  {
    vector<char> keep(patterns.size(), 0);
    for (size_t k = 0; k < chain_tests; k++) keep[k] = 1;
    vector<int> open;
    for (int r : reps)
      if (faults[r].status == DETECTED) open.push_back(r);
    vector<char> done(faults.size(), 0);
    Observe o;
    o.po_net = &po_net;
    for (long end = patterns.size(); end > (long)chain_tests; end -= 64) {
      long first = std::max<long>(chain_tests, end - 64);
      Frame f = cx.capture_frame(patterns, first, end - first);
      o.po_mask = f.observe_po;
      vector<int> live;
      for (int r : open)
        if (!done[r]) live.push_back(r);
      vector<u64> hits(live.size(), 0);
      parallel_for(opt.threads, live.size(), [&](int t, size_t i) {
        hits[i] = propagate(cx.e, f, faults[live[i]].site, scratch[t], o).detected;
      });
      // take the latest pattern of the block that a fault needs
      for (size_t i = 0; i < live.size(); i++) {
        if (!hits[i]) continue;
        int b = 63 - __builtin_clzll(hits[i]);
        bool kept_any = false;
        for (int bb = 63; bb >= 0; bb--)
          if (((hits[i] >> bb) & 1) && keep[first + bb]) { kept_any = true; break; }
        if (!kept_any) keep[first + b] = 1;
        done[live[i]] = 1;
      }
    }
    vector<Pattern> kept;
    for (size_t i = 0; i < patterns.size(); i++)
      if (keep[i]) kept.push_back(std::move(patterns[i]));
    patterns = std::move(kept);
    for (int r : open)
      if (!done[r]) fail("a detected fault lost its pattern in compaction");
  }

  // Simulate the kept set again on every fault that the chain tests miss. A fault that it detects must have been
  // detected before, or have been left undecided. The others note the first pattern that makes a compared bit
  // unknown.
  {
    for (int r : reps)
      if (faults[r].status == DETECTED) faults[r].status = UNDECIDED;
    vector<int> watch;
    for (int r : reps)
      if (faults[r].status != DETECTED_CHAIN) watch.push_back(r);
    size_t fortunate = 0, contradicted = 0;
    Observe o;
    o.po_net = &po_net;
    for (size_t first = chain_tests; first < patterns.size(); first += 64) {
      size_t count = std::min<size_t>(64, patterns.size() - first);
      Frame f = cx.capture_frame(patterns, first, count);
      o.po_mask = f.observe_po;
      vector<Effect> effects(watch.size());
      parallel_for(opt.threads, watch.size(), [&](int t, size_t i) {
        effects[i] = propagate(cx.e, f, faults[watch[i]].site, scratch[t], o);
      });
      vector<int> still;
      for (size_t i = 0; i < watch.size(); i++) {
        Fault &fault = faults[watch[i]];
        if (effects[i].detected) {
          if (fault.status == ABORTED) fortunate++;
          else if (fault.status != UNDECIDED) contradicted++;
          fault.status = DETECTED;
          fault.pattern = first + __builtin_ctzll(effects[i].detected);
          continue;
        }
        if (fault.status != UNDECIDED && effects[i].possible && !possible[watch[i]]) {
          possible[watch[i]] = 1;
          possible_pattern[watch[i]] = first + __builtin_ctzll(effects[i].possible);
        }
        still.push_back(watch[i]);
      }
      watch = std::move(still);
    }
    size_t lost = undetected().size();
    if (lost) fail(std::to_string(lost) + " detected faults are not detected by the final pattern set");
    if (contradicted)
      printf("engine: %zu faults with a proof that no test exists are detected in simulation\n", contradicted);
    printf("engine: %zu patterns kept of %zu, every detected fault checked again, %zu aborted faults detected "
           "(%.1f s)\n", patterns.size(), before_compaction, fortunate, now() - start);

    // a fault without a proof that only makes compared bits unknown is a possible detect
    size_t unsure = 0, proved_unsure = 0;
    for (int r : reps) {
      Fault &fault = faults[r];
      if (!possible[r] || fault.status == DETECTED || fault.status == DETECTED_CHAIN) continue;
      if (fault.status == UNDETECTABLE_TIED || fault.status == UNDETECTABLE_UNUSED ||
          fault.status == UNDETECTABLE_REDUNDANT || fault.status == UNDETECTABLE_SPARE) {
        proved_unsure++;
        continue;
      }
      fault.status = POSSIBLE_DETECT;
      fault.pattern = possible_pattern[r];
      unsure++;
    }
    printf("engine: %zu possible detects, %zu undetectable faults that make a compared bit unknown in simulation\n",
           unsure, proved_unsure);
  }

  // expected values and the pattern file
  size_t masked_bits = 0, masked_outputs = 0;
  {
    vector<size_t> listed_inputs;
    for (size_t i = 0; i < m.pi_nets.size(); i++) {
      Role r = m.pi_roles[i];
      if (r == FREE || r == RST_N || r == TRST_N) listed_inputs.push_back(i);
    }
    std::ofstream out(opt.patterns);
    out << "# Stuck-at patterns of belukha_fce, generated by atpg/engine.cpp from "
        << opt.model.substr(opt.model.rfind('/') + 1) << "\n";
    out << "# seed " << opt.seed << "\n";
    out << "format 1\ninputs " << listed_inputs.size() << "\n";
    for (size_t k = 0; k < listed_inputs.size(); k++) out << "input " << k << " " << m.pi_names[listed_inputs[k]] << "\n";
    out << "outputs " << m.po_nets.size() << "\n";
    for (size_t k = 0; k < m.po_nets.size(); k++) out << "output " << k << " " << m.po_names[k] << "\n";
    out << "chains " << m.chains.size() << "\n";
    for (auto &ch : m.chains)
      out << "chain " << ch.index << " " << ch.scan_in << " " << ch.scan_out << " " << ch.phase << " "
          << ch.flops.size() << "\n";
    out << "patterns " << patterns.size() << "\n";
    for (size_t first = 0; first < patterns.size(); first = first < chain_tests ? first + 1 : first + 64) {
      bool shift_only = first < chain_tests;
      size_t count = shift_only ? 1 : std::min<size_t>(64, patterns.size() - first);
      // the chain tests take no capture
      Frame f = shift_only ? cx.new_frame() : cx.capture_frame(patterns, first, count);
      u64 lanes = count == 64 ? ~0ull : (1ull << count) - 1;
      if (!shift_only) {
        for (int ci : cx.chain_flops) masked_bits += __builtin_popcountll(f.next_x[ci] & lanes);
        for (int net : m.po_nets) masked_outputs += __builtin_popcountll(f.x[net] & f.observe_po);
      }
      for (size_t b = 0; b < count; b++) {
        const Pattern &p = patterns[first + b];
        bool chain_test = p.kind == 0;
        out << "pattern " << first + b << " " << (chain_test ? "shift" : p.kind == 1 ? "capture" : "reset") << "\n";
        out << "inputs ";
        for (size_t i : listed_inputs) out << (int)p.pi[i];
        out << "\n";
        for (auto &ch : m.chains) {
          out << "load " << ch.index << " ";
          for (int ci : ch.flops) out << (int)p.load[ci];
          out << "\n";
        }
        out << "outputs ";
        for (int net : m.po_nets) {
          if (chain_test || p.kind != 1 || ((f.x[net] >> b) & 1)) out << 'X';
          else out << ((f.s[net] >> b) & 1);
        }
        out << "\n";
        for (auto &ch : m.chains) {
          out << "unload " << ch.index << " ";
          for (int ci : ch.flops) {
            if (chain_test) out << (int)p.load[ci];
            else if ((f.next_x[ci] >> b) & 1) out << 'X';
            else out << ((f.next[ci] >> b) & 1);
          }
          out << "\n";
        }
        out << "end\n";
      }
    }
    if (!out) fail("cannot write " + opt.patterns);
    printf("engine: %zu unload bits and %zu strobed output bits are unknown, because an SRAM's output reaches "
           "them\n", masked_bits, masked_outputs);
  }

  // classes by level
  const char *levels[] = {"top", "u_port0", "u_port1", "u_port2", "u_port3"};
  {
    std::ofstream rep(opt.report);
    size_t longest = 0, flops = 0;
    for (auto &ch : m.chains) {
      longest = std::max(longest, ch.flops.size());
      flops += ch.flops.size();
    }
    size_t pattern_count = patterns.size();
    size_t capture_patterns = 0, reset_patterns = 0;
    for (auto &p : patterns) {
      capture_patterns += p.kind == 1;
      reset_patterns += p.kind == 2;
    }
    double shift_ns = 20.0 * (longest + 1);
    double time_ms = (pattern_count + 1) * shift_ns * 1e-6 + pattern_count * 60e-6;
    size_t listed = 0;
    for (size_t i = 0; i < m.pi_nets.size(); i++) {
      Role r = m.pi_roles[i];
      listed += r == FREE || r == RST_N || r == TRST_N;
    }
    double bits = (double)pattern_count * (2.0 * flops + listed + m.po_nets.size());
    rep << "# Stuck-at fault report of belukha_fce, generated by atpg/engine.cpp\n";
    rep << "model " << opt.model << "\nseed " << opt.seed << "\nthreads " << opt.threads << "\n";
    rep << "patterns " << pattern_count << " (" << chain_tests << " chain tests, " << capture_patterns << " capture, " << reset_patterns
        << " reset; " << before_compaction << " before compaction)\n";
    rep << "longest_chain " << longest << "\nshift_cycles_per_pattern " << longest << "\n";
    char line[256];
    snprintf(line, sizeof line, "tester_time_ms %.2f (shift phases at 50 MHz, %zu shift cycles of 20 ns per load)\n",
             time_ms, longest + 1);
    rep << line;
    snprintf(line, sizeof line, "data_volume_mbit %.2f (load, unload, inputs and outputs)\n", bits / 1e6);
    rep << line;
    rep << "unknown_bits " << masked_bits << " unload, " << masked_outputs << " strobed outputs\n";

    // per level and class, collapsed and uncollapsed
    size_t counts[6][STATUS_COUNT][2] = {};
    for (int r : reps) {
      const Fault &f = faults[r];
      int region = m.cells[f.site.cell].region;
      for (int level : {0, region + 1}) {
        counts[level][f.status][0] += 1;
        counts[level][f.status][1] += f.members;
      }
    }
    rep << "\n# level collapsed|all class count\n";
    const char *names[] = {"block", "top", "u_port0", "u_port1", "u_port2", "u_port3"};
    for (int level = 0; level < 6; level++) {
      for (int form = 0; form < 2; form++) {
        size_t total = 0, detected = 0, undetectable = 0;
        for (int s = 0; s < STATUS_COUNT; s++) total += counts[level][s][form];
        detected = counts[level][DETECTED][form] + counts[level][DETECTED_CHAIN][form];
        undetectable = counts[level][UNDETECTABLE_TIED][form] + counts[level][UNDETECTABLE_UNUSED][form] +
                       counts[level][UNDETECTABLE_REDUNDANT][form] + counts[level][UNDETECTABLE_SPARE][form];
        const char *formname = form ? "all" : "collapsed";
        for (int s = 0; s < STATUS_COUNT; s++)
          rep << names[level] << " " << formname << " " << status_name[s] << " " << counts[level][s][form] << "\n";
        rep << names[level] << " " << formname << " total " << total << "\n";
        snprintf(line, sizeof line, "%s %s test_coverage %.3f\n%s %s fault_coverage %.3f\n", names[level], formname,
                 100.0 * detected / std::max<size_t>(1, total - undetectable), names[level], formname,
                 100.0 * detected / std::max<size_t>(1, total));
        rep << line;
      }
    }
    (void)levels;
    rep << "time_s " << (int)(now() - start) << "\n";
  }

  // the tester's pin constraints
  if (!opt.pins.empty()) {
    std::ofstream out(opt.pins);
    out << "# Tester pin constraints of belukha_fce for the stuck-at patterns, generated by atpg/engine.cpp\n";
    out << "# pin  shift  capture  reset  (0/1 held, P pulsed, S scan data, V pattern value, X not strobed, O strobed)\n";
    for (size_t i = 0; i < m.pi_nets.size(); i++) {
      const string &name = m.pi_names[i];
      string shift_value, capture_value, reset_value;
      switch (m.pi_roles[i]) {
        case CLK: shift_value = "0"; capture_value = "P"; reset_value = "0"; break;
        case TEST_CLK: shift_value = "P"; capture_value = "0"; reset_value = "0"; break;
        case TCK: shift_value = "0"; capture_value = "0"; reset_value = "0"; break;
        case TEST_MODE: shift_value = "1"; capture_value = "1"; reset_value = "1"; break;
        case SCAN_ENABLE: shift_value = "1"; capture_value = "0"; reset_value = "0"; break;
        case RST_N: case TRST_N: shift_value = "1"; capture_value = "1"; reset_value = "V"; break;
        default:
          shift_value = name.rfind("scan_in[", 0) == 0 ? "S" : "0";
          capture_value = "V";
          reset_value = "V";
      }
      out << "input " << name << " " << shift_value << " " << capture_value << " " << reset_value << "\n";
    }
    for (size_t k = 0; k < m.po_nets.size(); k++) {
      const string &name = m.po_names[k];
      out << "output " << name << " " << (name.rfind("scan_out[", 0) == 0 ? "S" : "X") << " O X\n";
    }
  }

  // every collapsed fault with its class
  if (!opt.faults_out.empty()) {
    std::ofstream out(opt.faults_out);
    out << "# Collapsed stuck-at faults of belukha_fce with their class, generated by atpg/engine.cpp\n";
    out << "# class instance pin value members first_pattern\n";
    for (int r : reps) {
      const Fault &f = faults[r];
      const Cell &c = m.cells[f.site.cell];
      out << status_name[f.status] << " " << c.path << " " << pin_name(m, f.site) << " " << f.site.value << " "
          << f.members << " " << f.pattern << (c.spare ? " spare" : "") << "\n";
    }
  }

  // A sample for planting in the gate simulation: detected faults from every level, and faults without a test.
  // For a possible detect it lists the compared bits that the fault leaves unknown.
  if (!opt.sample.empty()) {
    unsigned sample_seed = opt.sample_seed ? opt.sample_seed : opt.seed + 1000;
    std::mt19937_64 pick(sample_seed);
    std::ofstream out(opt.sample);
    out << "# Faults to plant in the gate simulation, drawn with seed " << sample_seed << " by atpg/engine.cpp\n";
    int id = 0;
    for (int level = 0; level < 5; level++) {
      vector<int> pool;
      for (int r : reps)
        if ((faults[r].status == DETECTED || faults[r].status == DETECTED_CHAIN) &&
            m.cells[faults[r].site.cell].region == level)
          pool.push_back(r);
      int want = opt.sample_detected / 5 + (level < opt.sample_detected % 5 ? 1 : 0);
      for (int k = 0; k < want && !pool.empty(); k++) {
        size_t j = pick() % pool.size();
        int r = pool[j];
        pool.erase(pool.begin() + j);
        const Fault &f = faults[r];
        out << "fault " << id++ << " detected " << m.cells[f.site.cell].path << " " << pin_name(m, f.site) << " "
            << f.site.value << "\n";
      }
    }
    vector<int> pool, unsure;
    for (int r : reps) {
      int s = faults[r].status;
      if (s == UNDETECTABLE_REDUNDANT || s == UNDETECTABLE_TIED || s == UNTESTABLE_SRAM ||
          s == UNTESTABLE_CONSTRAINT || s == UNTESTABLE_SHIFT || s == POSSIBLE_DETECT)
        if (!m.cells[faults[r].site.cell].spare) pool.push_back(r);
    }
    vector<std::pair<int, int>> drawn;
    for (int k = 0; k < opt.sample_undetected && !pool.empty(); k++) {
      size_t j = pick() % pool.size();
      int r = pool[j];
      pool.erase(pool.begin() + j);
      const Fault &f = faults[r];
      bool maybe = f.status == POSSIBLE_DETECT;
      out << "# " << status_name[f.status] << "\n";
      out << "fault " << id << " " << (maybe ? "possible" : "undetected") << " " << m.cells[f.site.cell].path << " "
          << pin_name(m, f.site) << " " << f.site.value << "\n";
      if (maybe) drawn.push_back({id, r});
      id++;
    }

    // the unknown compared bits of each possible detect, pattern by pattern
    if (!opt.sample_points.empty()) {
      std::ofstream points(opt.sample_points);
      points << "# Compared bits that the sample's possible detects leave unknown, generated by atpg/engine.cpp\n";
      points << "# unknown FAULT PATTERN chain C [bit B] | unknown FAULT PATTERN output K\n";
      std::map<int, int> output_index;
      for (size_t k = 0; k < m.po_nets.size(); k++) output_index[m.po_nets[k]] = k;
      size_t lines = 0;
      for (auto &[fault_id, r] : drawn) {
        // a chain test carries an unknown bit on to scan_out, so every bit of the chain is open
        for (size_t k = 0; k < chain_tests; k++) {
          Observe o;
          o.po_net = &scan_out_net;
          o.po_mask = shift_lanes[k];
          o.lanes = shift_lanes[k];
          Points where;
          propagate(cx.e, shift_frames[k], faults[r].site, scratch[0], o, &where);
          std::set<int> chains;
          for (auto &[key, lanes] : where) {
            if (key >= 0) chains.insert(m.cells[key].chain);
            else
              for (auto &ch : m.chains)
                if (-1 - key == ch.scan_out_net) chains.insert(ch.index);
          }
          for (int chain : chains) {
            points << "unknown " << fault_id << " " << k << " chain " << chain << "\n";
            lines++;
          }
        }
        Observe o;
        o.po_net = &po_net;
        for (size_t first = chain_tests; first < patterns.size(); first += 64) {
          size_t count = std::min<size_t>(64, patterns.size() - first);
          Frame f = cx.capture_frame(patterns, first, count);
          o.po_mask = f.observe_po;
          Points where;
          propagate(cx.e, f, faults[r].site, scratch[0], o, &where);
          std::map<std::pair<size_t, int>, string> ordered;
          for (auto &[key, lanes] : where)
            for (size_t b = 0; b < count; b++) {
              if (!((lanes >> b) & 1)) continue;
              string place;
              if (key >= 0)
                place = "chain " + std::to_string(m.chains[m.cells[key].chain].index) + " bit " +
                        std::to_string(m.cells[key].position);
              else
                place = "output " + std::to_string(output_index.at(-1 - key));
              ordered[{first + b, key}] = place;
            }
          for (auto &[at, place] : ordered) {
            points << "unknown " << fault_id << " " << at.first << " " << place << "\n";
            lines++;
          }
        }
      }
      if (!points) fail("cannot write " + opt.sample_points);
      printf("engine: sample of %d faults, %zu possible detects with %zu unknown compared bits\n", id,
             drawn.size(), lines);
    }
  }
  printf("engine: done (%.1f s)\n", now() - start);
  return 0;
}
