#include <verilated.h>

#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#ifdef REAL_LANES
#include "Vdispatch_lanes.h"
typedef Vdispatch_lanes Top;
#else
#include "Vdispatcher.h"
typedef Vdispatcher Top;
#endif

static const int LANES = 16;
static const int CANDIDATES = 26;

// 144-bit fifo word, word[0] holds bits 31:0
typedef std::array<uint32_t, 5> Wide144;

static Wide144 parse144(const std::string &text) {
  Wide144 value{};
  int bit = 0;
  for (int i = (int)text.size() - 1; i >= 0; i--, bit += 4) {
    char c = text[i];
    uint32_t digit = (c >= '0' && c <= '9') ? c - '0' : (c | 0x20) - 'a' + 10;
    value[bit / 32] |= digit << (bit % 32);
  }
  return value;
}

template <class W>
static uint64_t field(const W &wide, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    if ((wide[bit / 32] >> (bit % 32)) & 1) value |= uint64_t(1) << i;
  }
  return value;
}

template <class W>
static void put(W &wide, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    int bit = low + i;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> i) & 1)
      wide[bit / 32] |= mask;
    else
      wide[bit / 32] &= ~mask;
  }
}

// case data

struct CandidateData {
  uint32_t mask = 0;
  std::vector<uint16_t> coefficients;
  std::vector<Wide144> words;
};

struct MacroblockData {
  int address = 0, first = 0, qp = 0;
  Wide144 modes{};
  uint32_t named = 0;
  CandidateData candidates[CANDIDATES];
  std::vector<std::pair<int, int>> reads;
};

struct CaseData {
  std::string name;
  bool chroma422 = false;
  std::vector<MacroblockData> macroblocks;
};

static CaseData read_case(const std::string &path) {
  CaseData data;
  std::ifstream input(path);
  if (!input) {
    fprintf(stderr, "cannot open %s\n", path.c_str());
    exit(2);
  }
  std::string line;
  MacroblockData *mb = nullptr;
  int cand = -1;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    std::string key;
    words >> key;
    if (key == "case") {
      std::string word;
      words >> data.name >> word >> word;
      data.chroma422 = word == "422";
    } else if (key == "mb") {
      data.macroblocks.emplace_back();
      mb = &data.macroblocks.back();
      words >> std::hex >> mb->address >> mb->first >> mb->qp;
    } else if (key == "modes") {
      std::string word;
      words >> word;
      mb->modes = parse144(word);
    } else if (key == "named") {
      words >> std::hex >> mb->named;
    } else if (key == "cand") {
      int length;
      words >> std::hex >> cand >> mb->candidates[cand].mask >> length;
      for (int i = 0; i < length; i++) {
        unsigned value;
        words >> std::hex >> value;
        mb->candidates[cand].coefficients.push_back(value);
      }
    } else if (key == "words") {
      std::string word;
      while (words >> word) mb->candidates[cand].words.push_back(parse144(word));
    } else if (key == "reads") {
      std::string pair;
      while (words >> pair) {
        size_t colon = pair.find(':');
        mb->reads.push_back({(int)strtol(pair.substr(0, colon).c_str(), nullptr, 16),
                             (int)strtol(pair.substr(colon + 1).c_str(), nullptr, 16)});
      }
    }
  }
  return data;
}

// options

struct Options {
  std::vector<std::string> cases;
  int frames = 1;
  unsigned seed = 1;
  std::string split = "random";
  int stall_side = -1, stall_start = 0, stall_length = 0;
  int restart_frame = -1, restart_macroblock = 0;
  // restarts with an announcement held back and let go FIRST to LAST clocks after the notice
  int announce_first = -1, announce_last = -1;
  int mismatch_frame = -1, mismatch_macroblock = 0;
  std::string invalid;
  int invalid_frame = -1, invalid_macroblock = 0;
  // the first macroblock that a record of the other format or out of range loses
  int lost_frame = -1, lost_macroblock = 0;
  int flush_side = -1;
  long run_off_start = -1, run_off_length = 0;
  long run_off_new = -1;
  int late_marker_side = -1, late_marker_cycles = 0;
  bool stale_marker = false;
  bool serial_break = false;
  // clocks from a restart request to its notice
  long notice_delay = 0;
  bool late_named = false;
  bool mismatch_modes = false;
  bool restart_broadcast = false;
  // the restart falls while the last record of the oldest incomplete macroblock is being written
  bool restart_writing = false;
  long second_restart = -1;
  bool run_ahead = false;
  bool ignore_stop = false;
  int serial_jump = 9;
  int repeats = 0;
  double lane_rate = 0.8;
  double lane_stall = 0.01;
  int load_clocks = 112;
  long max_cycles = 2000000;
  bool measure = false;
  bool no_stop = false;
  bool pace = false;
  bool chroma422 = false;
  std::string name = "test";
};

static Options parse_options(int argc, char **argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    auto next = [&]() -> std::string {
      if (i + 1 >= argc) {
        fprintf(stderr, "%s needs a value\n", arg.c_str());
        exit(2);
      }
      return argv[++i];
    };
    if (arg == "--case") options.cases.push_back(next());
    else if (arg == "--frames") options.frames = atoi(next().c_str());
    else if (arg == "--seed") options.seed = atoi(next().c_str());
    else if (arg == "--split") options.split = next();
    else if (arg == "--stall") {
      sscanf(next().c_str(), "%d:%d:%d", &options.stall_side, &options.stall_start,
             &options.stall_length);
    } else if (arg == "--restart") {
      sscanf(next().c_str(), "%d:%d", &options.restart_frame, &options.restart_macroblock);
    } else if (arg == "--restart-announce") {
      if (sscanf(next().c_str(), "%d:%d", &options.announce_first, &options.announce_last) != 2 ||
          options.announce_first < 0 || options.announce_last < options.announce_first) {
        fprintf(stderr, "--restart-announce needs FIRST:LAST\n");
        exit(2);
      }
    } else if (arg == "--mismatch") {
      sscanf(next().c_str(), "%d:%d", &options.mismatch_frame, &options.mismatch_macroblock);
    } else if (arg == "--invalid") {
      std::string value = next();
      size_t colon = value.find(':');
      options.invalid = value.substr(0, colon);
      if (colon == std::string::npos ||
          sscanf(value.c_str() + colon + 1, "%d:%d", &options.invalid_frame, &options.invalid_macroblock) != 2) {
        fprintf(stderr, "--invalid needs KIND:FRAME:MACROBLOCK\n");
        exit(2);
      }
    } else if (arg == "--run-off") {
      sscanf(next().c_str(), "%ld:%ld", &options.run_off_start, &options.run_off_length);
    } else if (arg == "--run-off-new") {
      sscanf(next().c_str(), "%ld:%ld", &options.run_off_new, &options.run_off_length);
    } else if (arg == "--flush") {
      options.flush_side = atoi(next().c_str());
    } else if (arg == "--late-marker") {
      sscanf(next().c_str(), "%d:%d", &options.late_marker_side, &options.late_marker_cycles);
    } else if (arg == "--stale-marker") options.stale_marker = true;
    else if (arg == "--serial-break") options.serial_break = true;
    else if (arg == "--notice-delay") options.notice_delay = atol(next().c_str());
    else if (arg == "--late-named") options.late_named = true;
    else if (arg == "--mismatch-modes") options.mismatch_modes = true;
    else if (arg == "--restart-broadcast") options.restart_broadcast = true;
    else if (arg == "--restart-writing") options.restart_writing = true;
    else if (arg == "--second-restart") options.second_restart = atol(next().c_str());
    else if (arg == "--run-ahead") options.run_ahead = true;
    else if (arg == "--ignore-stop") options.ignore_stop = true;
    else if (arg == "--serial-jump") options.serial_jump = atoi(next().c_str());
    else if (arg == "--repeats") options.repeats = atoi(next().c_str());
    else if (arg == "--lane-rate") options.lane_rate = atof(next().c_str());
    else if (arg == "--lane-stall") options.lane_stall = atof(next().c_str());
    else if (arg == "--load-clocks") options.load_clocks = atoi(next().c_str());
    else if (arg == "--max-cycles") options.max_cycles = atol(next().c_str());
    else if (arg == "--measure") options.measure = true;
    else if (arg == "--no-stop") options.no_stop = true;
    else if (arg == "--pace") options.pace = true;
    else if (arg == "--name") options.name = next();
    else {
      fprintf(stderr, "unknown option %s\n", arg.c_str());
      exit(2);
    }
  }
  if (options.cases.empty()) {
    fprintf(stderr, "no --case given\n");
    exit(2);
  }
  if (options.mismatch_frame >= 0 && options.invalid_frame >= 0) {
    fprintf(stderr, "--mismatch and --invalid in one run\n");
    exit(2);
  }
  if (options.invalid == "marker_qp" && options.invalid_macroblock != 0) {
    fprintf(stderr, "a frame start belongs to macroblock 0\n");
    exit(2);
  }
  if (options.mismatch_frame >= 0) {
    options.lost_frame = options.mismatch_frame;
    options.lost_macroblock = options.mismatch_macroblock;
  } else if (options.invalid_frame >= 0) {
    options.lost_frame = options.invalid_frame;
    options.lost_macroblock = options.invalid_macroblock;
  }
  return options;
}

// test state

static long cycle = 0;
static int errors = 0;

#define FAIL(...)                                   \
  do {                                              \
    if (errors < 20) {                              \
      fprintf(stderr, "cycle %ld: ", cycle);        \
      fprintf(stderr, __VA_ARGS__);                 \
      fprintf(stderr, "\n");                        \
    }                                               \
    errors++;                                       \
  } while (0)

enum RecordType { CANDIDATE = 1, MODES = 2, FRAME_START = 3 };

struct Instance {
  const MacroblockData *data = nullptr;
  int serial = 0, frame = 0, epoch = 0;
  int plan_frame = 0, plan_macroblock = 0;
  int records_sent = 0;
  bool abandoned = false;
  // in the frame of a record of the other format, and not complete when it was found
  bool lost = false;
  bool popped[CANDIDATES + 1] = {};
  long popped_at[CANDIDATES + 1] = {};
  bool started[CANDIDATES] = {};
  bool finished[CANDIDATES] = {};
  int finished_count = 0;
  bool announced = false, commit_started = false, committed = false;
  bool released = false, dropped = false;
  long complete_at = -1;
  // the notice that ended the epoch of this macroblock
  long restart_at = -1;
};

struct Record {
  int type = 0;
  int instance = -1;
  int candidate = 0;
  int epoch = 0;
  int frame = 0;
  int serial = 0, address = 0, first = 0, qp = 0;
  bool garbage = false;
  // a value out of range, to be discarded with the rest of its frame
  bool invalid = false;
  int link_words = 0;
  std::vector<Wide144> words;
  uint64_t header = 0;
};

static std::vector<Instance> instances;
static std::vector<Record> records;

static uint64_t header_word(int type, int serial, int address, int cand, int first, int qp,
                            bool chroma422) {
  return uint64_t(type) << 44 | uint64_t(serial & 0xff) << 28 | uint64_t(address) << 16 |
         uint64_t(cand) << 11 | uint64_t(first) << 10 | uint64_t(qp) << 4 | uint64_t(chroma422) << 3;
}

// behavioral receiver side: delivery into the fifos and their read ports

struct Side {
  std::deque<int> outbound;
  std::deque<int> control;
  std::deque<std::pair<int, Wide144>> data;
  int data_count = 0;
  double credit = 0;
  long idle_until = 0;
  int popped_records = 0;
  std::set<int> released_records;
  bool head_seen = false;
  int partial = -1;
};

static Side sides[2];

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  Options options = parse_options(argc, argv);
  std::mt19937 random(options.seed);
  auto chance = [&](double p) { return std::uniform_real_distribution<double>(0, 1)(random) < p; };

  std::vector<CaseData> cases;
  for (auto &path : options.cases) cases.push_back(read_case(path));
  for (auto &c : cases) options.chroma422 = options.chroma422 || c.chroma422;
  for (auto &c : cases)
    if (c.chroma422 != options.chroma422) {
      fprintf(stderr, "cases of both chroma formats in one run\n");
      exit(2);
    }

  Top *top = new Top;

  // partner: frames of the cases in turn, serials continuing
  struct FramePlan {
    const CaseData *data;
    int number;
  };
  std::vector<FramePlan> plan;
  for (int f = 0; f < options.frames; f++)
    for (auto &c : cases) plan.push_back({&c, (int)plan.size() + 7});

  int epoch = 0;
  int next_serial = 0x40;
  size_t plan_frame = 0;
  size_t plan_mb = 0;
  bool partner_done = false;
  long partner_resume = 0;
  int last_serial_sent = -1;
  bool restart_requested = false;
  long restart_requested_at = -1;
  bool restart_done = false;
  bool restart_pending = false;
  long restart_notice_at = -1;
  long second_restart_at = -1;
  int second_restarts = 0;
  long flush_at = -1;
  int corner_hit = -1;
  int repeats_sent = 0;
  int run_off_serial = -1;
  bool run_history[2] = {true, true};
  int slots_before = 0;
  bool idle_while_off = false;
  int stop_seen_delay = 50;
  std::deque<int> stop_history;

  auto add_record = [&](int side, Record record) {
    record.epoch = epoch;
    records.push_back(record);
    sides[side].outbound.push_back((int)records.size() - 1);
  };

  auto candidate_record = [&](int inst, int cand) {
    Record r;
    const MacroblockData *mb = instances[inst].data;
    r.type = CANDIDATE;
    r.instance = inst;
    r.candidate = cand;
    r.serial = instances[inst].serial;
    r.address = mb->address;
    r.first = mb->first;
    r.qp = mb->qp;
    r.words = mb->candidates[cand].words;
    r.link_words = (int)(mb->candidates[cand].coefficients.size() + 2) / 3 + 2;
    r.header = header_word(CANDIDATE, r.serial, r.address, cand, r.first, r.qp, options.chroma422);
    return r;
  };

  auto modes_record = [&](int inst) {
    Record r;
    const MacroblockData *mb = instances[inst].data;
    r.type = MODES;
    r.instance = inst;
    r.serial = instances[inst].serial;
    r.address = mb->address;
    r.first = mb->first;
    r.qp = mb->qp;
    r.words.push_back(mb->modes);
    r.link_words = 4;
    r.header = header_word(MODES, r.serial, r.address, 0, r.first, r.qp, options.chroma422);
    return r;
  };

  auto marker_record = [&](int frame, int serial, const MacroblockData *mb) {
    Record r;
    r.type = FRAME_START;
    r.frame = frame;
    r.serial = serial;
    r.address = mb->address;
    r.first = mb->first;
    r.qp = mb->qp;
    Wide144 word{};
    put(word, 128, 16, frame & 0xffff);
    r.words.push_back(word);
    r.link_words = 3;
    r.header = header_word(FRAME_START, serial, mb->address, 0, mb->first, mb->qp, options.chroma422);
    return r;
  };

  // a chroma candidate framed in the other format, with that format's length
  auto other_format_record = [&](int inst, int cand) {
    Record r = candidate_record(inst, cand);
    const MacroblockData *mb = instances[inst].data;
    r.garbage = true;
    r.words = mb->candidates[options.chroma422 ? cand : 0].words;
    r.words.resize(options.chroma422 ? 15 : 29);
    r.link_words = options.chroma422 ? 45 : 88;
    r.header ^= uint64_t(1) << 3;
    return r;
  };

  // records with a value out of range: chosen-modes values v0 to v5, or slice_qp 52
  auto out_of_range_qp = [](Record &r) {
    r.header = (r.header & ~(uint64_t(63) << 4)) | uint64_t(52) << 4;
    r.invalid = true;
  };

  auto out_of_range_modes = [&](Record &r) {
    static const std::map<std::string, std::array<uint16_t, 6>> values = {
        {"partition", {0x0003, 0, 0, 0, 0, 0}},
        {"mode16", {0x0042, 0, 0, 0, 0, 0}},
        {"mode16_unused", {0x0010, 0x1234, 0x5678, 0x0123, 0x4567, 0}},
        {"reserved", {0x0104, 0x1234, 0x5678, 0x0123, 0x4567, 0}},
        {"luma", {0x0000, 0x1234, 0x5698, 0x0123, 0x4567, 0}},
        {"luma8x8", {0x0001, 0x9012, 0, 0, 0, 0}},
        {"unused8x8", {0x0001, 0x3012, 0x0010, 0, 0, 0}},
        {"unused16", {0x0022, 0, 0, 0, 0x1000, 0}},
        {"v5", {0x0000, 0x1234, 0x5678, 0x0123, 0x4567, 0x0001}},
    };
    if (options.invalid == "modes_qp") {
      out_of_range_qp(r);
    } else {
      auto found = values.find(options.invalid);
      if (found == values.end()) {
        fprintf(stderr, "unknown kind %s\n", options.invalid.c_str());
        exit(2);
      }
      Wide144 word{};
      for (int k = 0; k < 6; k++) put(word, 128 - 16 * k, 16, found->second[k]);
      r.words[0] = word;
      r.invalid = true;
    }
    r.garbage = true;
  };

  // the partner begins one macroblock
  auto begin_macroblock = [&]() {
    const FramePlan &frame = plan[plan_frame];
    const MacroblockData *mb = &frame.data->macroblocks[plan_mb];
    if (plan_mb == 0) {
      int marker_serial = next_serial;
      if (options.serial_break && plan_frame == 1 && !restart_requested) marker_serial += 5;
      if (options.stale_marker && plan_frame == 1) {
        // the right side shows an older frame first, with records that must be discarded
        Record stale = marker_record(frame.number - 1, marker_serial, mb);
        add_record(1, stale);
        Instance ghost;
        ghost.data = mb;
        ghost.serial = marker_serial;
        ghost.frame = frame.number - 1;
        ghost.epoch = epoch;
        ghost.abandoned = true;
        instances.push_back(ghost);
        for (int cand = 0; cand < 3; cand++) {
          Record junk = candidate_record((int)instances.size() - 1, cand);
          junk.garbage = true;
          for (auto &word : junk.words) word[0] ^= 0x5a5;
          add_record(1, junk);
        }
      }
      Record left_marker = marker_record(frame.number, marker_serial, mb);
      if (options.invalid == "marker_qp" && (int)plan_frame == options.invalid_frame)
        out_of_range_qp(left_marker);
      add_record(0, left_marker);
      add_record(1, marker_record(frame.number, marker_serial, mb));
      if (marker_serial != next_serial) next_serial = marker_serial;
    }
    Instance inst;
    inst.data = mb;
    inst.serial = next_serial & 0xff;
    inst.frame = frame.number;
    inst.epoch = epoch;
    inst.plan_frame = (int)plan_frame;
    inst.plan_macroblock = (int)plan_mb;
    bool mismatch_here = (int)plan_frame == options.mismatch_frame &&
                         (int)plan_mb == options.mismatch_macroblock;
    bool invalid_here = (int)plan_frame == options.invalid_frame &&
                        (int)plan_mb == options.invalid_macroblock;
    inst.lost = (int)plan_frame == options.lost_frame && (int)plan_mb >= options.lost_macroblock;
    instances.push_back(inst);
    int index = (int)instances.size() - 1;
    last_serial_sent = next_serial;
    next_serial++;

    std::vector<int> order;
    for (int cand = 0; cand < CANDIDATES; cand++) order.push_back(cand);
    std::shuffle(order.begin(), order.end(), random);
    int late_cand = -1;
    if (options.late_named) {
      for (int cand = 0; cand < CANDIDATES; cand++)
        if ((mb->named >> cand) & 1) late_cand = cand;
    }
    for (int cand : order) {
      int side;
      if (options.split == "left") side = 0;
      else if (options.split == "alternate") side = cand & 1;
      else side = random() & 1;
      if (options.late_named) side = cand == late_cand ? 1 : 0;
      if (options.run_ahead) side = (cand % 5 == 0) ? 1 : 0;
      if (mismatch_here && cand == 23 && !options.mismatch_modes) {
        add_record(side, other_format_record(index, cand));
        continue;
      }
      if (invalid_here && options.invalid == "qp" && cand == 7) {
        Record bad = candidate_record(index, cand);
        out_of_range_qp(bad);
        bad.garbage = true;
        add_record(side, bad);
        continue;
      }
      add_record(side, candidate_record(index, cand));
      // a second copy on the other side, which must be discarded whichever copy comes first
      if (options.repeats > 0 && cand % options.repeats == 0) {
        add_record(1 - side, candidate_record(index, cand));
        repeats_sent++;
      }
    }
    int modes_side = options.late_named ? 0 : options.run_ahead ? 1 : (int)(random() & 1);
    Record modes = modes_record(index);
    if (invalid_here && options.invalid != "qp" && options.invalid != "marker_qp") out_of_range_modes(modes);
    if (mismatch_here && options.mismatch_modes) {
      modes.header ^= uint64_t(1) << 3;
      modes.garbage = true;
    }
    add_record(modes_side, modes);

    plan_mb++;
    if (plan_mb == frame.data->macroblocks.size()) {
      plan_mb = 0;
      plan_frame++;
      if (plan_frame == plan.size()) partner_done = true;
    }
  };

  // lane models
  struct Started {
    int instance, candidate, consumed;
    long done_at;
  };
  struct LaneModel {
    std::deque<Started> candidates;
    std::deque<uint16_t> storage;
    bool out_valid = false;
    uint16_t out = 0;
    int load_left = 0, load_generation = 0;
    int expect_dispatch_candidate = -1, expect_dispatch_slot = -1;
    bool stalled = false;
  };
  LaneModel lanes[LANES];
  double lane_rate[LANES];
  for (int l = 0; l < LANES; l++) lane_rate[l] = options.lane_rate + (1 - options.lane_rate) * (l % 4) / 4.0;

  int serial_instance[256];
  for (auto &entry : serial_instance) entry = -1;

  // commit model
  struct Slice {
    int serial, first, qp, address;
  };
  std::deque<Slice> slices;
  int generation_serial = 0;
  bool generation_ready = false;
  int copy_serial[2] = {-1, -1};
  int broadcast_left = 0, broadcast_copy = 0, broadcast_serial = 0;
  int last_committed = -1;
  bool have_previous = false;
  int last_committed_epoch = 0;
  int commit_instance = -1, commit_read_index = 0, commit_returned = 0;
  bool commit_draining = false;
  long drain_end = -1;
  int drains = 0;
  long commit_done_at = -1;
  std::deque<std::pair<long, int>> commit_expect;  // return cycle, read index
  bool generation_free_valid = false;
  int generation_free_serial = 0;

  // packer model
  std::deque<int> open_order;
  long release_at = -1;

  // drop reports: the opening that each slot still owes one to, by the restart serial
  int report_owed[4] = {-1, -1, -1, -1};
  int openings_dropped = 0, reports_matched = 0, frees_dropped = 0, commit_restarts = 0;
  // opened macroblocks that lose a record at a notice, so they can only be dropped
  int openings_lost = 0;
  bool last_slice_take = false;
  int last_slice_serial = 0;
  int coincidences = 0;
  std::string coincidence_offsets;

  // restart sweep, each offset once after the fifos drain and once at once
  enum Sweep { SWEEP_IDLE, SWEEP_HOLD, SWEEP_FROZEN, SWEEP_NOTICED };
  Sweep sweep = SWEEP_IDLE;
  std::vector<int> sweep_offsets;
  for (int round = 0; round < 2 && options.announce_first >= 0; round++)
    for (int offset = options.announce_first; offset <= options.announce_last; offset++)
      sweep_offsets.push_back(offset);
  size_t sweep_point = 0;
  bool announce_hold = false;
  long sweep_since = 0, sweep_drained_at = -1;
  int sweep_offset = -1;

  // statistics
  int completed = 0, dropped = 0, discards = 0, stop_rises = 0;
  long stop_cycles = 0;
  int restart_requests = 0;
  int restarts = 0;
  int mismatches = 0;
  // the clock at which a record of the other format or out of range reached the dispatcher
  long mismatch_at = -1;
  int discards_after_loss = 0;
  bool commit_resync = false;
  // Until a frame start of the current epoch is taken, a later restart keeps no serial that the
  // latest one dropped.
  int restart_floor = -1;
  bool writing_hit = false;
  bool held_due = false;
  bool window_gate[2] = {false, false};
  std::deque<std::pair<int, bool>> window_delay;

  // every macroblock of the frame that is not yet complete may be lost from here on
  auto lose_frame = [&]() {
    mismatch_at = cycle;
    if (restart_notice_at < 0) restart_notice_at = cycle;
    for (auto &inst : instances)
      if (inst.plan_frame <= options.lost_frame && inst.epoch == epoch && !(inst.released && inst.committed))
        inst.lost = true;
  };

  // the partner reloads: it abandons its frame and every record not yet in a fifo
  // The epoch counts on past 3 so that epochs of repeated restarts stay apart in the checks, and
  // only its low two bits go to the ports.
  auto partner_restart = [&]() {
    restart_done = true;
    restart_notice_at = cycle;
    restarts++;
    for (auto &inst : instances)
      if (inst.epoch == epoch) inst.restart_at = cycle;
    epoch++;
    for (int s = 0; s < 2; s++) {
      for (int r : sides[s].outbound) {
        if (records[r].instance < 0) continue;
        Instance &inst = instances[records[r].instance];
        if (!records[r].garbage && inst.announced && !inst.abandoned && !inst.dropped && !inst.released)
          openings_lost++;
        inst.abandoned = true;
      }
      sides[s].outbound.clear();
    }
    if (!partner_done && plan_mb != 0) {
      plan_mb = 0;
      plan_frame++;
      if (plan_frame == plan.size()) partner_done = true;
    }
    next_serial += options.serial_jump;
    partner_resume = cycle + 400;
  };

  // reset
  top->reset_n = 0;
  top->run = 1;
  top->chroma_422 = options.chroma422;
  top->left_flush = 0;
  top->right_flush = 0;
  top->clock = 0;
  top->link_epoch = 0;
  top->restart_notice = 0;
  top->eval();
  for (int i = 0; i < 8; i++) {
    top->clock = 1;
    top->eval();
    top->clock = 0;
    top->eval();
  }
  top->reset_n = 1;

  int window_serial = 0;
  long last_progress = 0;

  while (cycle < options.max_cycles) {
    // partner begins macroblocks while it sees no stop
    bool stop_seen = !stop_history.empty() && stop_history.front() && !options.ignore_stop;
    bool room = sides[0].outbound.size() < 60 && sides[1].outbound.size() < 60;
    if (!partner_done && cycle >= partner_resume && !stop_seen && room &&
        !(options.pace && cycle % 694 != 0))
      begin_macroblock();

    // restart: the partner reloads in the middle of a frame
    if (!restart_done && options.restart_frame >= 0 && (int)plan_frame == options.restart_frame &&
        (int)plan_mb >= options.restart_macroblock) {
      restart_pending = true;
    }
    if (restart_requested && !restart_done) restart_pending = true;
    bool notice = false;
    if (restart_pending && !restart_done) {
      // wait until some candidate of an incomplete macroblock is on a lane
      bool started_incomplete = false;
      for (auto &inst : instances) {
        if (inst.epoch != epoch || inst.abandoned) continue;
        int started = 0, popped = 0;
        for (int c = 0; c < CANDIDATES; c++) started += inst.started[c];
        for (int c = 0; c <= CANDIDATES; c++) popped += inst.popped[c];
        if (started && popped < CANDIDATES + 1) started_incomplete = true;
      }
      // an rx reset flushes one fifo in mid-candidate well ahead of the notice
      if (options.flush_side >= 0 && flush_at < 0 && started_incomplete) {
        Side &side = sides[options.flush_side];
        if (side.partial >= 0 && records[side.partial].type == CANDIDATE) {
          flush_at = cycle;
          side.control.clear();
          side.data.clear();
          side.data_count = 0;
          side.released_records.clear();
          side.head_seen = false;
          side.partial = -1;
        }
      }
      // or until a macroblock that will be dropped has its generation broadcast and no candidate
      // started, while a lane still loads a candidate of an older one
      int corner_serial = -1;
      if (options.restart_broadcast) {
        for (auto &inst : instances) {
          if (inst.epoch != epoch || inst.abandoned || !inst.announced) continue;
          int started = 0, popped = 0;
          for (int c = 0; c < CANDIDATES; c++) started += inst.started[c];
          for (int c = 0; c <= CANDIDATES; c++) popped += inst.popped[c];
          bool broadcast = copy_serial[inst.serial & 1] == inst.serial &&
                           !(broadcast_left > 0 && broadcast_serial == inst.serial);
          bool older_loading = false;
          for (int l = 0; l < LANES; l++) {
            if (lanes[l].load_left == 0 || lanes[l].candidates.empty()) continue;
            int distance = (inst.serial - instances[lanes[l].candidates.back().instance].serial) & 0xff;
            older_loading = older_loading || (distance >= 1 && distance <= 3);
          }
          if (popped < CANDIDATES + 1 && started == 0 && broadcast && older_loading)
            corner_serial = inst.serial;
        }
        started_incomplete = corner_serial >= 0;
      }
      // or until the last record of the oldest incomplete macroblock is being written, so that
      // its slot completes after the restart has dropped it
      if (options.restart_writing) {
        int oldest = -1;
        for (int i = 0; i < (int)instances.size(); i++) {
          Instance &inst = instances[i];
          if (inst.epoch != epoch || inst.abandoned || inst.lost || inst.records_sent == 0) continue;
          int popped = 0;
          for (int c = 0; c <= CANDIDATES; c++) popped += inst.popped[c];
          if (popped == CANDIDATES + 1) continue;
          if (oldest < 0 || ((inst.serial - instances[oldest].serial) & 0xff) >= 128) oldest = i;
        }
        started_incomplete = false;
        if (oldest >= 0) {
          int popped = 0;
          for (int c = 0; c <= CANDIDATES; c++) popped += instances[oldest].popped[c];
          for (int s = 0; s < 2; s++)
            if (popped == CANDIDATES && sides[s].partial >= 0 && records[sides[s].partial].instance == oldest)
              started_incomplete = true;
        }
      }
      bool flushed = options.flush_side < 0 || (flush_at >= 0 && cycle >= flush_at + 40);
      bool request_due = cycle >= restart_requested_at + options.notice_delay;
      if (flushed && (restart_requested ? request_due :
                      started_incomplete || (cycle - last_progress > 20000 && !options.restart_broadcast) ||
                      options.flush_side >= 0)) {
        restart_pending = false;
        notice = true;
        writing_hit = options.restart_writing && started_incomplete;
        partner_restart();
        if (options.second_restart >= 0) second_restart_at = cycle + options.second_restart;
        // the new epoch starts on the generation copy that the dropped macroblock holds
        if (corner_serial >= 0 && ((next_serial ^ corner_serial) & 1)) next_serial++;
        if (corner_serial >= 0) corner_hit = corner_serial;
      }
    }

    // a second restart while the slots of the first one's dropped macroblocks may still be live
    if (cycle == second_restart_at) {
      notice = true;
      partner_restart();
      second_restarts++;
    }

    // restart sweep: the next announcement of a macroblock with records still at the partner is
    // held, the receivers take nothing more so that it stays incomplete, the notice is given and
    // slice_ready rises the set number of clocks after it
    if (sweep_point < sweep_offsets.size()) {
      bool first_round = sweep_point < sweep_offsets.size() / 2;
      int begun = 0;
      for (auto &inst : instances) begun += inst.epoch == epoch;
      if (sweep == SWEEP_IDLE && !partner_done && cycle >= partner_resume && begun >= 2) {
        sweep = SWEEP_HOLD;
        announce_hold = true;
        sweep_since = cycle;
      } else if (sweep == SWEEP_HOLD) {
        int held = top->slice_valid ? serial_instance[top->slice_serial] : -1;
        if (held >= 0 && instances[held].epoch == epoch && instances[held].records_sent < CANDIDATES + 1) {
          sides[0].idle_until = sides[1].idle_until = options.max_cycles;
          sweep = SWEEP_FROZEN;
          sweep_drained_at = -1;
        } else if (cycle - sweep_since > 20000) {
          FAIL("restart sweep: no announcement of an incomplete macroblock to hold");
          sweep_point = sweep_offsets.size();
          announce_hold = false;
        }
      }
      if (sweep == SWEEP_FROZEN) {
        bool drained = true;
        for (auto &side : sides) drained = drained && side.control.empty() && side.data.empty();
        if (drained && sweep_drained_at < 0) sweep_drained_at = cycle;
        if (!first_round || (sweep_drained_at >= 0 && cycle >= sweep_drained_at + 16)) {
          notice = true;
          partner_restart();
          sides[0].idle_until = sides[1].idle_until = cycle;
          sweep = SWEEP_NOTICED;
          sweep_offset = sweep_offsets[sweep_point];
        }
      }
      if (sweep == SWEEP_NOTICED && cycle >= restart_notice_at + sweep_offsets[sweep_point]) {
        announce_hold = false;
        sweep = SWEEP_IDLE;
        sweep_point++;
      }
    }

    // a late frame-start marker after a restart
    if (options.late_marker_side >= 0 && restart_done && cycle == restart_notice_at + 400 + 1)
      sides[options.late_marker_side].idle_until = cycle + options.late_marker_cycles;

    // receivers: whole records into the fifos, window checked
    for (int s = 0; s < 2; s++) {
      Side &side = sides[s];
      bool retraining = s == options.stall_side && cycle >= options.stall_start &&
                        cycle < options.stall_start + options.stall_length;
      side.credit = std::min(side.credit + 2.4, 200.0);
      bool held = s == options.flush_side && flush_at >= 0 && !restart_done;
      if (retraining || held || cycle < side.idle_until || side.outbound.empty()) continue;
      Record &record = records[side.outbound.front()];
      if (record.type != FRAME_START) {
        int distance = (window_serial - record.serial) & 0xff;
        if (!window_gate[s] || distance >= 128) {
          // rejected and resent after the partner sees the NAK
          side.idle_until = cycle + 60;
          continue;
        }
      }
      if (side.credit < record.link_words) continue;
      if (side.control.size() >= 64 || side.data_count + record.words.size() > 512) continue;
      side.credit -= record.link_words;
      int index = side.outbound.front();
      side.outbound.pop_front();
      side.control.push_back(index);
      for (auto &word : record.words) side.data.push_back({index, word});
      side.data_count += (int)record.words.size();
      // while run is 0 the window covers no serial that the partner has not begun
      bool run_off = options.run_off_start >= 0 && cycle >= options.run_off_start + 20 &&
                     cycle < options.run_off_start + options.run_off_length;
      if (record.instance >= 0 && !record.garbage && record.type != FRAME_START && run_off &&
          instances[record.instance].records_sent == 0)
        FAIL("serial %d begun while run is 0", record.serial);
      // run falls as a receiver takes the first record of the newest macroblock
      if (options.run_off_new >= 0 && options.run_off_start < 0 && cycle >= options.run_off_new &&
          record.instance >= 0 && !record.garbage && record.type != FRAME_START &&
          instances[record.instance].records_sent == 0) {
        // and an older macroblock that has its slot still has records to come
        bool newest = true, begun_open = false;
        for (auto &other : instances) {
          int distance = (record.serial - other.serial) & 0xff;
          int popped = 0;
          for (int c = 0; c <= CANDIDATES; c++) popped += other.popped[c];
          if (other.records_sent > 0 && distance >= 128) newest = false;
          if (other.epoch == epoch && distance >= 1 && distance <= 3 && popped > 0 && popped < CANDIDATES + 1)
            begun_open = true;
        }
        if (newest && begun_open) {
          options.run_off_start = cycle;
          run_off_serial = record.serial;
        }
      }
      if (record.instance >= 0 && !record.garbage) instances[record.instance].records_sent++;
    }

    // drive the fifo read ports
    for (int s = 0; s < 2; s++) {
      Side &side = sides[s];
      bool control_valid = !side.control.empty();
      uint64_t header = control_valid ? records[side.control.front()].header : 0;
      int header_epoch = control_valid ? records[side.control.front()].epoch : 0;
      bool data_valid = !side.data.empty() &&
                        (side.released_records.count(side.data.front().first) ||
                         (control_valid && side.control.front() == side.data.front().first &&
                          side.head_seen)) &&
                        !chance(0.05);
      Wide144 word = data_valid ? side.data.front().second : Wide144{};
      if (s == 0) {
        top->left_control_valid = control_valid;
        top->left_control_header = header;
        top->left_control_epoch = header_epoch & 3;
        top->left_data_valid = data_valid;
        for (int i = 0; i < 5; i++) top->left_data_word[i] = word[i];
      } else {
        top->right_control_valid = control_valid;
        top->right_control_header = header;
        top->right_control_epoch = header_epoch & 3;
        top->right_data_valid = data_valid;
        for (int i = 0; i < 5; i++) top->right_data_word[i] = word[i];
      }
    }

#ifndef REAL_LANES
    // drive the lanes
    {
      uint32_t ready = 0, coef_ready = 0, busy = 0;
      for (int l = 0; l < LANES; l++) {
        LaneModel &lane = lanes[l];
        if (lane.load_left == 0 && lane.candidates.size() < 2) ready |= 1u << l;
        if (lane.storage.size() < 16) coef_ready |= 1u << l;
        if (lane.load_left > 0) busy |= 1u << (2 * l + lane.load_generation);
        put(top->fifo_level, 5 * l, 5, lane.storage.size() + lane.out_valid);
      }
      top->start_ready = ready;
      top->coef_ready = coef_ready;
      top->generation_busy = busy;
    }
#endif

    // packer and commit inputs
    top->release_valid = 0;
    top->release_slot = 0;
    if (release_at >= 0 && cycle >= release_at && !open_order.empty()) {
      Instance &inst = instances[open_order.front()];
      top->release_valid = 1;
      top->release_slot = inst.serial & 3;
    }
    top->link_epoch = epoch & 3;
    top->restart_notice = notice;
    top->run = !(options.run_off_start >= 0 && cycle >= options.run_off_start &&
                 cycle < options.run_off_start + options.run_off_length);
    top->left_flush = options.flush_side == 0 && flush_at >= 0 && cycle < flush_at + 8;
    top->right_flush = options.flush_side == 1 && flush_at >= 0 && cycle < flush_at + 8;
    top->generation_ready = generation_ready;
    top->generation_serial = generation_serial;
    top->commit_done = commit_done_at >= 0 && cycle == commit_done_at;
    top->commit_done_serial = commit_instance >= 0 ? instances[commit_instance].serial : 0;
    bool reading = commit_instance >= 0 && (commit_draining || !instances[commit_instance].dropped) &&
                   commit_read_index < (int)instances[commit_instance].data->reads.size();
    int read_row = 0;
    if (reading) {
      const Instance &inst = instances[commit_instance];
      auto read = inst.data->reads[commit_read_index];
      int cand = read.first;
      int offset = cand < 22 || options.chroma422 ? 16 * cand : 352 + 8 * (cand - 22);
      read_row = (inst.serial & 3) * 512 + offset + read.second;
    }
    top->commit_read_valid = reading;
    top->commit_read_row = read_row;
    top->slice_ready = slices.size() < 4 && !announce_hold;
    top->commit_ready = 0;
    top->clock = 0;
    top->eval();
    // the commit of n needs G(n), which has been broadcast when n is not newer than the latest
    bool commit_can = commit_instance < 0 && generation_ready &&
                      ((generation_serial - top->commit_serial) & 0xff) < 128 &&
                      !(broadcast_left > 0 && broadcast_serial == top->commit_serial) &&
                      (!have_previous || commit_resync || top->commit_serial == ((last_committed + 1) & 0xff) ||
                       (serial_instance[top->commit_serial] >= 0 &&
                        instances[serial_instance[top->commit_serial]].epoch != last_committed_epoch));
    top->commit_ready = commit_can;
    top->eval();

    // sample
    bool left_control_take = top->left_control_valid && top->left_control_ready;
    bool right_control_take = top->right_control_valid && top->right_control_ready;
    bool left_data_take = top->left_data_valid && top->left_data_ready;
    bool right_data_take = top->right_data_valid && top->right_data_ready;
    bool commit_take = top->commit_valid && top->commit_ready;
    bool read_take = top->commit_read_valid && top->commit_read_ready;
    bool slice_take = top->slice_valid && top->slice_ready;
    bool read_data_valid = top->commit_read_data_valid;
    std::array<uint32_t, 8> read_data;
    for (int i = 0; i < 8; i++) read_data[i] = top->commit_read_data[i];

    // commit start rule and fields
    if (commit_take) {
      int inst_index = serial_instance[top->commit_serial];
      if (inst_index < 0) {
        FAIL("commit of unknown serial %d", top->commit_serial);
      } else {
        Instance &inst = instances[inst_index];
        if (!inst.popped[CANDIDATES]) FAIL("commit of serial %d before its chosen modes", inst.serial);
        for (int c = 0; c < CANDIDATES; c++)
          if (((inst.data->named >> c) & 1) && !inst.popped[c])
            FAIL("commit of serial %d before named candidate %d", inst.serial, c);
        if (top->commit_slot != (inst.serial & 3)) FAIL("commit slot %d", top->commit_slot);
        if (top->commit_address != inst.data->address || top->commit_first_in_slice != inst.data->first ||
            top->commit_slice_qp != inst.data->qp)
          FAIL("commit fields of serial %d", inst.serial);
        if (top->commit_frame != (inst.frame & 0xffff)) FAIL("commit frame of serial %d", inst.serial);
        for (int i = 0; i < 3; i++)
          if (top->commit_modes[i] != (uint32_t)field(inst.data->modes, 48 + 32 * i, 32))
            FAIL("commit modes of serial %d", inst.serial);
        if (inst.dropped) FAIL("commit of dropped serial %d", inst.serial);
        inst.commit_started = true;
        commit_resync = false;
        commit_instance = inst_index;
        commit_read_index = 0;
        commit_returned = 0;
        commit_done_at = -1;
      }
    }
    if (read_take) {
      if ((cycle & 7) != 0) FAIL("commit read granted at phase %ld", cycle & 15);
      commit_expect.push_back({cycle + 2, commit_read_index});
      commit_read_index++;
    }
    if (!commit_expect.empty() && commit_expect.front().first == cycle) {
      int index = commit_expect.front().second;
      commit_expect.pop_front();
      if (!read_data_valid) {
        FAIL("commit read data missing");
      } else if (commit_instance >= 0 && index >= 0) {
        const Instance &inst = instances[commit_instance];
        auto read = inst.data->reads[index];
        const CandidateData &cand = inst.data->candidates[read.first];
        for (int k = 0; k < 16; k++)
          if (field(read_data, 16 * k, 16) != cand.coefficients[16 * read.second + k]) {
            FAIL("commit read of serial %d candidate %d row %d coefficient %d: %04x, expected %04x",
                 inst.serial, read.first, read.second, k, (unsigned)field(read_data, 16 * k, 16),
                 cand.coefficients[16 * read.second + k]);
            break;
          }
        commit_returned++;
        if (commit_returned == (int)inst.data->reads.size()) {
          if (commit_draining) {
            // the engines go on coding after their last read, for up to about 3,900 clocks in all
            drain_end = cycle + 3000;
          } else {
            commit_done_at = cycle + 20;
          }
        }
      }
    } else if (read_data_valid) {
      FAIL("unexpected commit read data");
    }

    // slices and opens
    if (slice_take) {
      int inst_index = serial_instance[top->slice_serial];
      if (inst_index < 0) FAIL("slice of unknown serial %d", top->slice_serial);
      else {
        Instance &inst = instances[inst_index];
        if (top->slice_first != inst.data->first || top->slice_qp != inst.data->qp ||
            top->slice_address != inst.data->address)
          FAIL("slice fields of serial %d", inst.serial);
        if (!slices.empty() && ((slices.back().serial + 1) & 0xff) != top->slice_serial)
          FAIL("slice of serial %d after %d", top->slice_serial, slices.back().serial);
        slices.push_back({(int)top->slice_serial, (int)top->slice_first, (int)top->slice_qp,
                          (int)top->slice_address});
      }
    }
    if (top->open_valid) {
      int inst_index = serial_instance[top->open_serial];
      if (inst_index < 0 || top->open_slot != (top->open_serial & 3) ||
          top->open_address != instances[inst_index].data->address)
        FAIL("open of serial %d", top->open_serial);
      else {
        if (report_owed[top->open_slot] >= 0)
          FAIL("slot %d opened for serial %d before the drop report of serial %d", top->open_slot,
               top->open_serial, instances[report_owed[top->open_slot]].serial);
        instances[inst_index].announced = true;
        open_order.push_back(inst_index);
      }
    }
    if (top->drop_valid) {
      int owed = report_owed[top->drop_slot];
      if (owed < 0) {
        FAIL("drop report of slot %d, which no restart left owing one", top->drop_slot);
      } else {
        report_owed[top->drop_slot] = -1;
        reports_matched++;
      }
      bool found = false;
      for (auto it = open_order.begin(); it != open_order.end(); ++it)
        if ((instances[*it].serial & 3) == top->drop_slot) {
          if (owed >= 0 && *it != owed)
            FAIL("drop report of slot %d taken by serial %d, owed to serial %d", top->drop_slot,
                 instances[*it].serial, instances[owed].serial);
          instances[*it].dropped = true;
          dropped++;
          open_order.erase(it);
          found = true;
          break;
        }
      if (!found) FAIL("drop of slot %d that is not open", top->drop_slot);
      if (!open_order.empty() && release_at >= 0) release_at = -1;
    }
    if (top->commit_restart_valid) {
      commit_resync = true;
      int serial = top->commit_restart_serial;
      commit_restarts++;
      int gain = (serial - restart_floor) & 0xff;
      if (restart_floor >= 0 && gain != 0 && gain < 128)
        FAIL("restart from serial %d keeps serial %d, which the restart before it dropped", serial,
             restart_floor);
      restart_floor = serial;
      // every open macroblock at or after the restart serial is dropped, and this includes an
      // opening in this clock, whose announcement fell in the clock of the drop itself
      for (int index : open_order) {
        int slot = instances[index].serial & 3;
        if (((instances[index].serial - serial) & 0xff) >= 128 || report_owed[slot] == index) continue;
        if (report_owed[slot] >= 0)
          FAIL("slot %d owes drop reports to serials %d and %d", slot, instances[report_owed[slot]].serial,
               instances[index].serial);
        report_owed[slot] = index;
        openings_dropped++;
      }
      if (last_slice_take && ((last_slice_serial - serial) & 0xff) < 128) {
        coincidences++;
        coincidence_offsets += " " + std::to_string(sweep_offset);
      }
      while (!slices.empty() && ((slices.back().serial - serial) & 0xff) < 128) slices.pop_back();
      if (commit_instance >= 0 && ((instances[commit_instance].serial - serial) & 0xff) < 128 &&
          !instances[commit_instance].committed && !commit_draining) {
        // the commit engines cannot stop, so a commit with reads left reads its slot to the end
        if (commit_returned < (int)instances[commit_instance].data->reads.size()) {
          commit_draining = true;
          drains++;
        } else {
          commit_instance = -1;
        }
        commit_done_at = -1;
      }
    }
    // a copy is released once generation_free covers its serial, as in the commit unit
    generation_free_valid = top->generation_free;
    generation_free_serial = top->generation_free_serial;
    for (int copy = 0; copy < 2; copy++)
      if (copy_serial[copy] >= 0 && generation_free_valid &&
          ((generation_free_serial - copy_serial[copy]) & 0xff) < 128)
        copy_serial[copy] = -1;

    last_slice_take = slice_take;
    last_slice_serial = top->slice_serial;
    if (top->macroblock_dropped) frees_dropped++;

    if (top->record_discarded) discards++;
    if (top->record_discarded && mismatch_at >= 0) discards_after_loss++;
    // one record is decided at a time, so a discard beside a mismatch is the same record
    if (top->format_mismatch && top->record_discarded)
      FAIL("record of the other format also counted as discarded");
    if (top->format_mismatch) {
      mismatches++;
      if (mismatch_at < 0) lose_frame();
    }
    if (top->stop_rise) stop_rises++;
    if (top->stop) stop_cycles++;
    if (top->restart_request) restart_requests++;
    if (top->restart_request && options.serial_break && !restart_requested) {
      restart_requested = true;
      restart_requested_at = cycle;
    }

#ifndef REAL_LANES
    // lanes: starts, dispatch events, coefficient streams
    uint32_t start_valid = top->start_valid, start_ready = top->start_ready;
    uint32_t coef_valid = top->coef_valid;
    if (top->dispatch_valid) {
      LaneModel &lane = lanes[top->dispatch_lane];
      lane.expect_dispatch_candidate = top->dispatch_candidate;
      lane.expect_dispatch_slot = top->dispatch_slot;
    }
    for (int l = 0; l < LANES; l++) {
      LaneModel &lane = lanes[l];
      bool take = ((start_valid & start_ready) >> l) & 1;
      int read = 0;
      Started *current = nullptr;
      for (auto &entry : lane.candidates)
        if (!current && entry.done_at < 0) current = &entry;
      if (lane.out_valid && current && lane.load_left == 0 && !lane.stalled && chance(lane_rate[l])) {
        Started &head = *current;
        if (head.consumed < 0) head.consumed = 0;
        const Instance &inst = instances[head.instance];
        const CandidateData &cand = inst.data->candidates[head.candidate];
        if (head.consumed >= (int)cand.coefficients.size()) {
          FAIL("lane %d: coefficient beyond candidate %d of serial %d", l, head.candidate, inst.serial);
        } else if (lane.out != cand.coefficients[head.consumed]) {
          FAIL("lane %d: serial %d candidate %d coefficient %d is %04x, expected %04x", l, inst.serial,
               head.candidate, head.consumed, lane.out, cand.coefficients[head.consumed]);
        }
        head.consumed++;
        read = 1;
        if (head.consumed == (int)cand.coefficients.size()) head.done_at = cycle + 30;
      }
      if (chance(options.lane_stall)) lane.stalled = !lane.stalled;
      bool full = lane.storage.size() == 16;
      bool advance = !lane.storage.empty() && (!lane.out_valid || read);
      if (read) lane.out_valid = false;
      if (advance) {
        lane.out = lane.storage.front();
        lane.storage.pop_front();
        lane.out_valid = true;
      }
      if ((coef_valid >> l) & 1) {
        if (full) FAIL("lane %d: coefficient written into a full fifo", l);
        else lane.storage.push_back((uint16_t)field(top->coef_data, 16 * l, 16));
      }
      if (!lane.candidates.empty() && lane.candidates.front().done_at >= 0 &&
          cycle >= lane.candidates.front().done_at) {
        Started done = lane.candidates.front();
        lane.candidates.pop_front();
        Instance &inst = instances[done.instance];
        inst.finished[done.candidate] = true;
        inst.finished_count++;
      }
      if (lane.load_left > 0) {
        if (broadcast_left > 0 && broadcast_copy == lane.load_generation)
          FAIL("lane %d loads generation copy %d while it is broadcast", l, lane.load_generation);
        lane.load_left--;
      }
      if (take) {
        int candidate = (int)field(top->start_candidate, 5 * l, 5);
        int generation = (top->start_generation >> l) & 1;
        uint32_t mask = (uint32_t)field(top->start_block_mask, 18 * l, 18);
        int tag = (int)field(top->start_tag, 10 * l, 10);
        int serial = tag & 0xff;
        int inst_index = serial_instance[serial];
        if (inst_index < 0) {
          FAIL("lane %d: start of unknown serial %d", l, serial);
          continue;
        }
        Instance &inst = instances[inst_index];
        if ((tag >> 8) != (serial & 3)) FAIL("lane %d: tag %03x", l, tag);
        if (generation != (serial & 1)) FAIL("lane %d: generation bit of serial %d", l, serial);
        if (candidate >= CANDIDATES) {
          FAIL("lane %d: candidate %d", l, candidate);
          continue;
        }
        if (mask != inst.data->candidates[candidate].mask)
          FAIL("lane %d: serial %d candidate %d mask %05x, expected %05x", l, serial, candidate, mask,
               inst.data->candidates[candidate].mask);
        if (inst.started[candidate]) FAIL("serial %d candidate %d started twice", serial, candidate);
        if (!inst.popped[candidate]) FAIL("serial %d candidate %d started before it arrived", serial, candidate);
        if (!generation_ready || ((generation_serial - serial) & 0xff) >= 128 ||
            (broadcast_left > 0 && broadcast_serial == serial))
          FAIL("serial %d candidate %d started before its generation", serial, candidate);
        if (lane.expect_dispatch_candidate != candidate || lane.expect_dispatch_slot != (serial & 3))
          FAIL("lane %d: start without its dispatch event", l);
        lane.expect_dispatch_candidate = -1;
        inst.started[candidate] = true;
        lane.candidates.push_back({inst_index, candidate, -1, -1});
        lane.load_left = options.load_clocks;
        lane.load_generation = generation;
      }
    }
#else
    // real lanes: starts and last costs only, the lanes check nothing
    uint32_t start_valid = top->start_valid, start_ready = top->start_ready;
    for (int l = 0; l < LANES; l++)
      if ((start_valid & start_ready) >> l & 1) {
        int tag = (int)field(top->start_tag, 10 * l, 10);
        int candidate = (int)field(top->start_candidate, 5 * l, 5);
        int inst_index = serial_instance[tag & 0xff];
        if (inst_index >= 0) {
          instances[inst_index].started[candidate] = true;
          lanes[l].candidates.push_back({inst_index, candidate, 0, -1});
        }
      }
    uint32_t last = top->cost_last_taken;
    for (int l = 0; l < LANES; l++)
      if ((last >> l) & 1 && !lanes[l].candidates.empty()) {
        Started done = lanes[l].candidates.front();
        lanes[l].candidates.pop_front();
        instances[done.instance].finished[done.candidate] = true;
        instances[done.instance].finished_count++;
      }
#endif

    // fifo pops
    for (int s = 0; s < 2; s++) {
      Side &side = sides[s];
      bool control_take = s == 0 ? left_control_take : right_control_take;
      bool data_take = s == 0 ? left_data_take : right_data_take;
      side.head_seen = !side.control.empty() && !control_take;
      if (control_take) {
        int r = side.control.front();
        side.control.pop_front();
        if (records[r].type == FRAME_START && records[r].epoch == epoch && !records[r].invalid)
          restart_floor = -1;
        side.released_records.insert(r);
        if (records[r].words.empty()) side.released_records.erase(r);
        // a control entry is taken a few clocks ahead of its decision
        if (records[r].invalid && mismatch_at < 0) lose_frame();
      }
      if (data_take) {
        int r = side.data.front().first;
        side.data.pop_front();
        side.data_count--;
        side.partial = r;
        if (side.data.empty() || side.data.front().first != r) {
          side.partial = -1;
          side.released_records.erase(r);
          Record &record = records[r];
          if (record.instance >= 0 && record.type != FRAME_START && !record.garbage) {
            Instance &inst = instances[record.instance];
            int index = record.type == MODES ? CANDIDATES : record.candidate;
            if (!inst.popped[index]) {
              inst.popped[index] = true;
              inst.popped_at[index] = cycle;
            }
          }
          last_progress = cycle;
        }
      }
    }

    // packer: results leave in serial order once every candidate is finished
    if (top->release_valid) {
      Instance &inst = instances[open_order.front()];
      inst.released = true;
      open_order.pop_front();
      release_at = -1;
    }
    if (release_at < 0 && !open_order.empty()) {
      Instance &inst = instances[open_order.front()];
      if (inst.finished_count == CANDIDATES && !inst.dropped) release_at = cycle + 5 + (random() % 40);
    }

    // commit done and generation broadcasts
    if (commit_done_at >= 0 && cycle == commit_done_at && commit_instance >= 0) {
      Instance &inst = instances[commit_instance];
      inst.committed = true;
      last_committed = inst.serial;
      last_committed_epoch = inst.epoch;
      have_previous = true;
      commit_instance = -1;
      commit_done_at = -1;
    }
    if (broadcast_left > 0) {
      broadcast_left--;
      if (broadcast_left == 0) {
        generation_ready = true;
        generation_serial = broadcast_serial;
      }
    } else if (!slices.empty()) {
      Slice &head = slices.front();
      bool start_state = head.first || (have_previous && last_committed == ((head.serial - 1) & 0xff) &&
                                         commit_instance < 0);
      int copy = head.serial & 1;
      bool copy_free = copy_serial[copy] < 0;
      if (start_state && copy_free) {
        for (int l = 0; l < LANES; l++)
          if (lanes[l].load_left > 0 && lanes[l].load_generation == copy)
            FAIL("broadcast of serial %d into copy %d while lane %d loads it", head.serial, copy, l);
        broadcast_left = 47;
        broadcast_copy = copy;
        copy_serial[copy] = head.serial;
        broadcast_serial = head.serial;
        slices.pop_front();
      }
    }

    if (commit_draining && cycle == drain_end) {
      commit_draining = false;
      commit_instance = -1;
      drain_end = -1;
    }
    // the slot of a draining commit stays live, and no new epoch can open before it is freed
    if (commit_draining && top->slots_in_use == 0)
      FAIL("slot of serial %d freed while its commit drains", instances[commit_instance].serial);
    top->commit_draining = commit_draining;

    // a record at a fifo head counts as held from the next clock
    bool held_now = top->left_control_valid || top->right_control_valid;

    // clock edge
    top->clock = 1;
    top->eval();
    top->clock = 0;
    top->eval();
    cycle++;

    if (held_due && !top->record_held) FAIL("record at a fifo head not shown as held");
    held_due = held_now;

    // window seen by the receivers a few clocks late
    {
      int gray = top->window_serial_gray;
      int binary = gray;
      for (int shift = 1; shift < 8; shift <<= 1) binary ^= binary >> shift;
      window_delay.push_back({binary & 0xff, (bool)top->window_open});
      if (window_delay.size() > 4) {
        window_serial = window_delay.front().first;
        window_gate[0] = window_gate[1] = window_delay.front().second;
        window_delay.pop_front();
      }
      stop_history.push_back(top->stop);
      if ((int)stop_history.size() > stop_seen_delay) stop_history.pop_front();
    }

    // a slot claimed by a decision taken while run was 0, and begun macroblocks finishing then
    if (options.run_off_new >= 0) {
      int slots = top->slots_in_use;
      if (slots > slots_before && !run_history[0]) FAIL("slot opened while run is 0");
      slots_before = slots;
      run_history[1] = run_history[0];
      run_history[0] = top->run;
      if (!run_history[0] && !run_history[1] && !top->busy) idle_while_off = true;
    }

    // the serial map follows the slots that the dispatcher claims
    for (size_t i = 0; i < instances.size(); i++) {
      Instance &inst = instances[i];
      if (inst.records_sent > 0 && !inst.released && !inst.dropped) serial_instance[inst.serial] = (int)i;
    }

    // completion
    bool all_done = partner_done && sides[0].outbound.empty() && sides[1].outbound.empty();
    int open_instances = 0;
    for (auto &inst : instances) {
      if (inst.released && inst.committed && inst.complete_at < 0) {
        inst.complete_at = cycle;
        completed++;
      }
      bool given_up = inst.abandoned || (inst.lost && mismatch_at >= 0);
      if (!given_up && !(inst.released && inst.committed) && !inst.dropped) open_instances++;
      bool claimed = inst.announced;
      for (int c = 0; c < CANDIDATES; c++) claimed = claimed || inst.started[c];
      if (given_up && claimed && !inst.dropped && !(inst.released && inst.committed)) open_instances++;
    }
    bool lanes_idle = true;
    for (int l = 0; l < LANES; l++) lanes_idle = lanes_idle && lanes[l].candidates.empty();
    if (all_done && open_instances == 0 && sides[0].control.empty() && sides[1].control.empty() &&
        !top->busy && lanes_idle)
      break;
  }

  // final checks
  if (cycle >= options.max_cycles) FAIL("timeout");
  for (auto &inst : instances) {
    if (inst.records_sent == 0) continue;
    bool done = inst.released && inst.committed;
    int started = 0;
    for (int c = 0; c < CANDIDATES; c++) started += inst.started[c];
    if (done && inst.dropped) FAIL("serial %d both completed and dropped", inst.serial);
    if (inst.dropped && !restart_done && mismatch_at < 0)
      FAIL("serial %d dropped without a restart", inst.serial);
    if (done && inst.plan_frame == options.lost_frame && inst.plan_macroblock >= options.lost_macroblock)
      FAIL("serial %d completed after a record of the other format or out of range", inst.serial);
    if (!done && !inst.dropped && inst.lost && mismatch_at >= 0) {
      if (inst.announced || started)
        FAIL("serial %d (frame %d) started and neither completed nor dropped", inst.serial, inst.frame);
    } else if (!done && !inst.dropped) {
      // only a macroblock whose records were all discarded as old-epoch records
      if (!restart_done || inst.epoch == epoch || inst.announced || started)
        FAIL("serial %d (frame %d) neither completed nor dropped", inst.serial, inst.frame);
    }
    if (done)
      for (int c = 0; c < CANDIDATES; c++)
        if (!inst.started[c] || !inst.finished[c]) FAIL("serial %d candidate %d not run", inst.serial, c);
    // a started candidate is always fed to its end, dropped or not
    for (int c = 0; c < CANDIDATES; c++)
      if (inst.started[c] && !inst.finished[c])
        FAIL("serial %d candidate %d started but not finished", inst.serial, c);
    if (inst.dropped) {
      bool early = true;
      for (int c = 0; c <= CANDIDATES; c++)
        early = early && inst.popped[c] &&
                inst.popped_at[c] + 50 < (inst.restart_at >= 0 ? inst.restart_at : restart_notice_at);
      bool older_lost = false;
      for (auto &other : instances) {
        int distance = (inst.serial - other.serial) & 0xff;
        if (other.epoch == inst.epoch && other.records_sent > 0 && distance >= 1 && distance <= 3 &&
            !(other.released && other.committed))
          older_lost = true;
      }
      if (early && !older_lost) FAIL("complete serial %d dropped", inst.serial);
    }
  }
  if (options.restart_frame >= 0 && !restart_done) FAIL("restart never made");
  if (options.restart_broadcast && corner_hit < 0) FAIL("restart corner never reached");
  if (options.restart_writing && !writing_hit) FAIL("no restart fell in the last record of a macroblock");
  if (options.run_off_new >= 0 && run_off_serial < 0) FAIL("run never cleared");
  if (options.run_off_new >= 0 && run_off_serial >= 0 && !idle_while_off)
    FAIL("begun macroblocks did not finish while run was 0");
  if (options.repeats > 0 && discards != repeats_sent)
    FAIL("%d copies sent, %d records discarded", repeats_sent, discards);
  if (options.stale_marker && discards < 4) FAIL("stale marker: %d discards", discards);
  if (options.serial_break && restart_requests != 1)
    FAIL("one serial break raised %d restart requests", restart_requests);
  if (mismatches != (options.mismatch_frame >= 0 ? 1 : 0))
    FAIL("%d records of the other format counted", mismatches);
  if (options.lost_frame >= 0 && restart_requests)
    FAIL("a record of the other format or out of range restarted the link");
  if (options.invalid_frame >= 0 && mismatch_at < 0) FAIL("record out of range never sent");
  if (options.invalid_frame >= 0 && discards_after_loss == 0)
    FAIL("record out of range not counted as a discard");
  if (options.no_stop && stop_rises) FAIL("stop rose %d times", stop_rises);
  if (options.run_ahead && stop_rises == 0 && stop_cycles == 0) FAIL("run ahead never filled the slots");

  for (int slot = 0; slot < 4; slot++)
    if (report_owed[slot] >= 0)
      FAIL("serial %d opened and dropped, never reported", instances[report_owed[slot]].serial);
  if (openings_dropped < openings_lost)
    FAIL("%d opened macroblocks lost records at a notice, %d openings dropped", openings_lost, openings_dropped);
  if (frees_dropped < openings_dropped)
    FAIL("%d dropped slots freed, %d openings of them dropped", frees_dropped, openings_dropped);
  if (options.announce_first >= 0) {
    if (sweep_point < sweep_offsets.size())
      FAIL("restart sweep ended after %zu of %zu points", sweep_point, sweep_offsets.size());
    if (openings_dropped == 0) FAIL("restart sweep dropped no opened macroblock");
    if (coincidences == 0) FAIL("no announcement fell in the clock of a drop");
  }

  if (options.second_restart >= 0 && second_restarts == 0)
    FAIL("the second restart, %ld clocks after the first, was never given", options.second_restart);

  int started_dropped = 0;
  for (auto &inst : instances)
    if (inst.dropped)
      for (int c = 0; c < CANDIDATES; c++) started_dropped += inst.started[c];

  if (openings_dropped > 0)
    printf("%s: %d openings of dropped macroblocks (%d known lost at a notice), %d drop reports, "
           "%d dropped slots freed\n",
           options.name.c_str(), openings_dropped, openings_lost, reports_matched, frees_dropped);
  else if (commit_restarts > 0)
    printf("%s: note: no opening of a dropped macroblock to check\n", options.name.c_str());
  if (drains > 0) printf("%s: %d commits read their slot to the end after a restart\n", options.name.c_str(), drains);
  printf("%s: %ld clocks, %d macroblocks completed, %d dropped (%d of their candidates started), "
         "%d discards, %d of the other format, stop %d rises %ld clocks\n",
         options.name.c_str(), cycle, completed, dropped, started_dropped, discards, mismatches, stop_rises,
         stop_cycles);
  if (options.measure && completed > 4) {
    // steady state: between the completion of the second and the last macroblock
    std::vector<long> times;
    for (auto &inst : instances)
      if (inst.complete_at >= 0) times.push_back(inst.complete_at);
    std::sort(times.begin(), times.end());
    double per = double(times.back() - times[1]) / double(times.size() - 2);
    printf("%s: %.1f clocks per macroblock (budget 694.4)\n", options.name.c_str(), per);
  }
  if (run_off_serial >= 0)
    printf("%s: run cleared as serial %d arrived\n", options.name.c_str(), run_off_serial);
  if (options.announce_first >= 0)
    printf("%s: %d of %d restarts with an announcement in the clock of the drop (offsets%s)\n",
           options.name.c_str(), coincidences, restarts, coincidence_offsets.c_str());
  if (second_restarts > 0)
    printf("%s: a second restart %ld clocks after the first\n", options.name.c_str(), options.second_restart);
  if (corner_hit >= 0)
    printf("%s: restart with serial %d broadcast and not started\n", options.name.c_str(), corner_hit);
  if (options.restart_frame >= 0 && started_dropped == 0 && dropped > 0)
    printf("%s: note: no candidate of a dropped macroblock had started\n", options.name.c_str());
  printf("%s: %s\n", options.name.c_str(), errors ? "FAIL" : "PASS");
  delete top;
  return errors ? 1 : 0;
}
