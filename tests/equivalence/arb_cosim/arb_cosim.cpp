#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <string>
#include <vector>

#include "Varb_cosim.h"
#include "verilated.h"

namespace {

const char *const output_names[] = {
    "a_rec_ready", "a_win_valid", "a_win_op", "a_win_tag", "a_win_addr",
    "b_rec_ready", "b_win_valid", "b_win_op", "b_win_tag", "b_win_addr",
    "link_valid", "link_data", "link_ready", "cfg_ready", "cfg_rvalid", "cfg_rdata"};
const int output_count = sizeof(output_names) / sizeof(output_names[0]);

const char *const fault_names[] = {
    "live queue overrun", "report queue overrun", "two drained records in one cycle", "drained queue overrun"};
const int DRAINED_OVERRUN = 3;
const int fault_count = sizeof(fault_names) / sizeof(fault_names[0]);

enum Case {
  COMMIT,
  COMMIT_DRAINED,
  SQUASH,
  HOLD,
  RELEASE,
  DRAIN_COMMAND,
  DRAINED_ARRIVAL,
  DRAINED_WAITING,
  DRAINED_THREE_WAITING,
  DROP,
  GAP,
  OVERLOAD_GAP,
  REPLACEMENT,
  WITHDRAW,
  REPLAY,
  PARK,
  PARKED_DECIDED,
  EARLY_DRAIN,
  DRAIN_BEHIND_HOLD,
  CHANNEL_WAIT_GAP,
  LINE_DOWN,
  ALL_TAGS_A,
  ALL_TAGS_B,
  TAG_REUSED_AT_ONCE,
  REC_READY_LOW,
  LIVE_BEHIND_DRAINED,
  REPORT,
  EMPTY_REPORT,
  CFG_READ,
  CFG_WRITE,
  WIDE_REPORT,
  WIDE_DISCARD,
  WIDE_WITHDRAW,
  CASE_COUNT
};

const char *const case_names[CASE_COUNT] = {
    "commit", "commit_drained", "squash", "hold", "release", "drain_command", "drained_arrival",
    "drained_waiting", "drained_three_waiting", "drop", "gap", "overload_gap", "replacement", "withdraw", "replay", "park",
    "parked_decided", "early_drain", "drain_behind_hold", "channel_wait_gap", "line_down", "all_tags_a",
    "all_tags_b", "tag_reused_at_once", "rec_ready_low", "live_behind_drained", "report", "empty_report",
    "cfg_read", "cfg_write", "wide_report", "wide_discard", "wide_withdraw"};

const uint32_t WIN_RELEASE = 0;
const uint32_t WIN_HOLD = 1;
const uint32_t WIN_DRAIN = 2;

const uint32_t KIND_MESSAGE = 1;
const uint32_t KIND_GAP = 2;
const uint32_t KIND_REPLACEMENT = 3;
const uint32_t KIND_WITHDRAW = 4;

const uint32_t LINE_CTRL = 0;
const uint32_t LINE_TIMEOUT = 1;
const uint32_t CHANNEL_WAIT = 2;

// splitmix64, so a seed gives the same run with any C++ library
class Random {
 public:
  explicit Random(uint64_t seed) : state_(seed) {}

  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }

  uint32_t word() { return static_cast<uint32_t>(next() >> 32); }
  uint32_t below(uint32_t n) { return static_cast<uint32_t>((next() >> 32) * n >> 32); }
  bool chance(double p) { return static_cast<double>(next() >> 11) * (1.0 / 9007199254740992.0) < p; }

  template <typename T>
  T pick(const std::vector<T> &values) { return values[below(static_cast<uint32_t>(values.size()))]; }

 private:
  uint64_t state_;
};

struct Record {
  uint32_t words[8];

  uint32_t channel() const { return (words[7] >> 16) & 63; }
  uint32_t seq() const { return (words[7] & 0xFFFF) << 16 | words[6] >> 16; }
  uint32_t slot() const { return channel() << 2 | (seq() & 3); }

  void set(uint32_t channel, uint32_t seq) {
    words[7] = (words[7] & ~0x003FFFFFu) | channel << 16 | seq >> 16;
    words[6] = (words[6] & 0xFFFF) | seq << 16;
  }
};

struct Item {
  bool report;
  Record record;
  bool ok;
  uint32_t channel;
  uint32_t first;
  uint32_t count;
  uint64_t ready;
};

struct Drain {
  uint64_t at;
  Record record;
};

struct Line {
  std::deque<Item> stream;
  std::deque<Drain> drains;
  Record window[256];
  bool window_valid[256];
  Record pending[4];
  bool taken[4];
  uint64_t free_at[4];
  uint64_t released_at[4];
  int reports_queued;
  bool ready_seen[2];
  uint64_t unlocked_until;
  std::vector<uint32_t> channels;
  double rate;

  int frame_left;
  uint32_t frame_channel;
  uint32_t frame_first;
  // the numbers of the frame's records less its first, and the span from its first to its last
  std::vector<uint32_t> frame_offsets;
  size_t frame_sent;
  uint32_t frame_span;
  bool frame_ok;
};

struct Request {
  bool write;
  uint32_t address;
  uint32_t data;
};

struct Settings {
  double credit_rate;
  uint32_t line_ctrl;
  uint32_t line_timeout;
  uint32_t channel_wait;
  int ready_lag;
  double near_expected;
  double loss;
  double notice;
  double stray_notice;
  double fail;
  double empty_frame;
  double long_frame;
  double inner_loss;
  double lock_loss;
  double request;
};

class Stimulus {
 public:
  Stimulus(uint64_t seed, int drain_latency) : random_(seed), drain_latency_(drain_latency) {
    for (int l = 0; l < 2; l++)
      lines_[l].unlocked_until = 0;
    for (uint32_t c = 0; c < 64; c++) {
      feed_[c] = start_number();
      for (int l = 0; l < 2; l++)
        position_[l][c] = feed_[c];
    }
    memset(cases_, 0, sizeof(cases_));
    new_epoch(0);
    clear();
  }

  // a reset clears the registers, so the epoch's settings are written again
  void clear() {
    for (int l = 0; l < 2; l++) {
      Line &line = lines_[l];
      line.stream.clear();
      line.drains.clear();
      memset(line.window_valid, 0, sizeof(line.window_valid));
      for (int t = 0; t < 4; t++) {
        line.taken[t] = false;
        line.free_at[t] = 0;
        line.released_at[t] = 0;
      }
      line.reports_queued = 0;
      line.ready_seen[0] = false;
      line.ready_seen[1] = false;
      line.frame_left = 0;
    }
    memset(expected_, 0, sizeof(expected_));
    requests_.clear();
    driving_ = false;
    awaiting_ = false;
    register_value_[LINE_CTRL] = 3;
    register_value_[LINE_TIMEOUT] = 65536;
    register_value_[CHANNEL_WAIT] = 4096;
    write_settings();
  }

  void apply(Varb_cosim *top, uint64_t now, bool in_reset) {
    if (now >= next_epoch_) {
      new_epoch(now);
      write_settings();
    }

    // fields without their valid carry noise
    top->notice_valid = 0;
    top->rec_valid = 0;
    top->rec_drained = 0;
    top->frame_valid = 0;
    top->cfg_valid = 0;
    uint64_t noise = random_.next();
    top->notice_channel = static_cast<uint32_t>(noise) & 0xFFF;
    top->rec_tag = static_cast<uint32_t>(noise >> 12) & 15;
    top->frame_ok = static_cast<uint32_t>(noise >> 16) & 3;
    top->frame_channel = static_cast<uint32_t>(noise >> 18) & 0xFFF;
    top->frame_count = static_cast<uint32_t>(noise >> 30) & 0xFFFFFF;
    top->cfg_write = static_cast<uint32_t>(noise >> 46) & 1;
    top->cfg_addr = static_cast<uint32_t>(noise >> 47) & 0x3FF;
    top->notice_seq = random_.next();
    top->frame_first = random_.next();
    top->cfg_wdata = random_.word();
    for (int w = 0; w < 16; w += 2) {
      uint64_t word = random_.next();
      top->rec_data[w] = static_cast<uint32_t>(word);
      top->rec_data[w + 1] = static_cast<uint32_t>(word >> 32);
    }

    for (int l = 0; l < 2; l++) {
      Line &line = lines_[l];
      if (line.unlocked_until <= now && random_.chance(settings_.lock_loss))
        line.unlocked_until = now + 50 + random_.below(2000);
      if (in_reset)
        continue;
      generate(top, l, now);
      send(top, l, now);
    }

    if (!in_reset && random_.chance(settings_.stray_notice)) {
      int l = static_cast<int>(random_.below(2));
      uint32_t channel = random_.pick(lines_[l].channels);
      uint32_t seq = expected_[channel] + (random_.chance(0.7) ? 0 : random_.below(3));
      set_notice(top, l, channel, seq);
    }

    if (!in_reset)
      bridge(top);

    top->lock = (lines_[0].unlocked_until <= now ? 1 : 0) | (lines_[1].unlocked_until <= now ? 2 : 0);
    top->link_credit = random_.chance(settings_.credit_rate) ? 1 : 0;
  }

  // reference outputs followed
  void observe(const Varb_cosim *top, uint64_t now) {
    for (int l = 0; l < 2; l++) {
      Line &line = lines_[l];
      bool ready = top->ref_rec_ready >> l & 1;
      if (!ready && top->ref_link_ready && !line.stream.empty() && !line.stream.front().report
          && line.stream.front().ready <= now)
        cases_[REC_READY_LOW]++;
      line.ready_seen[1] = line.ready_seen[0];
      line.ready_seen[0] = ready;

      if (top->ref_win_valid >> l & 1)
        command(line, top->ref_win_op >> (2 * l) & 3, top->ref_win_tag >> (2 * l) & 3,
                top->ref_win_addr >> (8 * l) & 255, now);

      if (top->ref_report_take >> l & 1) {
        if (line.reports_queued == 0)
          model_error("a report taken that was never sent", now);
        else
          line.reports_queued--;
      }
    }

    if (top->ref_state_write_enable)
      expected_[top->ref_state_write_address] = static_cast<uint32_t>(top->ref_state_write_data);

    if (top->ref_link_valid) {
      uint32_t head = top->ref_link_data[7];
      uint32_t kind = head >> 28;
      if (kind == KIND_MESSAGE)
        cases_[(head >> 26 & 1) ? COMMIT_DRAINED : COMMIT]++;
      else if (kind == KIND_GAP)
        cases_[(head >> 25 & 1) ? OVERLOAD_GAP : GAP]++;
      else if (kind == KIND_REPLACEMENT)
        cases_[REPLACEMENT]++;
      else if (kind == KIND_WITHDRAW)
        cases_[top->ref_link_data[5] > 255 ? WIDE_WITHDRAW : WITHDRAW]++;
      else
        model_error("a link record of unknown kind", now);
    }

    // the arbiter answers in the cycle of cfg_ready or later
    if (top->ref_cfg_ready) {
      if (!driving_) {
        model_error("cfg_ready without a request", now);
      } else {
        driving_ = false;
        awaiting_ = true;
        if (current_.write && current_.address <= CHANNEL_WAIT)
          register_value_[current_.address] = current_.address == LINE_CTRL ? current_.data & 3 : current_.data;
      }
    }
    if (top->ref_cfg_rvalid) {
      if (!awaiting_) {
        model_error("cfg_rvalid without a request", now);
      } else {
        awaiting_ = false;
        cases_[current_.write ? CFG_WRITE : CFG_READ]++;
        if (!current_.write) {
          bool known = current_.address <= CHANNEL_WAIT || current_.address >= 12;
          uint32_t expected = current_.address <= CHANNEL_WAIT ? register_value_[current_.address] : 0;
          if (known && top->ref_cfg_rdata != expected)
            model_error("a register read back another value than written", now);
        }
      }
    }
  }

  void count(Case which) { cases_[which]++; }
  uint64_t cases(Case which) const { return cases_[which]; }
  uint64_t model_errors() const { return model_errors_; }
  uint64_t empty_drains() const { return empty_drains_; }
  uint64_t epochs() const { return epochs_; }

 private:
  uint32_t start_number() {
    switch (random_.below(4)) {
      case 0: return random_.word();
      case 1: return (random_.word() & ~0xFFu) | (0xF0 + random_.below(16));
      case 2: return 0xFFFFFF00u + random_.below(256);
      default: return 0x7FFFFF00u + random_.below(256);
    }
  }

  Record random_record() {
    Record record;
    for (int w = 0; w < 8; w++)
      record.words[w] = random_.word();
    return record;
  }

  void model_error(const char *what, uint64_t now) {
    if (model_errors_ < 10)
      std::printf("MODEL cycle %llu: %s\n", static_cast<unsigned long long>(now), what);
    model_errors_++;
  }

  void new_epoch(uint64_t now) {
    epochs_++;
    next_epoch_ = now + 500 + random_.below(20000);
    settings_.credit_rate = random_.pick(std::vector<double>{1.0, 1.0, 0.9, 0.6, 0.3, 0.05, 0.0});
    uint32_t enable = random_.below(20);
    settings_.line_ctrl = enable < 18 ? 3 : enable < 19 ? 1 : 2;
    settings_.line_timeout = random_.pick(std::vector<uint32_t>{65536, 65536, 65536, 65536, 65536, 65536, 2000, 300, 100});
    settings_.channel_wait = random_.pick(std::vector<uint32_t>{0, 4, 16, 40, 64, 100, 250, 1000, 5000});
    settings_.ready_lag = random_.chance(0.7) ? 1 : 2;
    settings_.near_expected = random_.pick(std::vector<double>{0.02, 0.1, 0.3});
    settings_.loss = random_.pick(std::vector<double>{0.02, 0.1, 0.3});
    settings_.notice = random_.pick(std::vector<double>{1.0, 1.0, 0.8, 0.3, 0.0});
    settings_.stray_notice = random_.pick(std::vector<double>{0.0, 0.01, 0.05});
    settings_.fail = random_.pick(std::vector<double>{0.02, 0.1, 0.3});
    settings_.empty_frame = random_.pick(std::vector<double>{0.0, 0.0, 0.02});
    settings_.long_frame = random_.pick(std::vector<double>{0.0, 0.0, 0.001, 0.005});
    settings_.inner_loss = random_.pick(std::vector<double>{0.0, 0.0, 0.01, 0.1});
    settings_.lock_loss = random_.pick(std::vector<double>{0.0, 0.0, 0.0, 1e-5, 1e-4});
    settings_.request = random_.pick(std::vector<double>{0.0, 0.002, 0.02});

    // few channels make the same channel meet itself in the pipeline
    uint32_t size = random_.pick(std::vector<uint32_t>{1, 2, 3, 4, 6, 8, 16, 64});
    std::vector<uint32_t> channels;
    uint32_t base = random_.below(64);
    for (uint32_t i = 0; i < size; i++)
      channels.push_back((base + i * 37) & 63);
    lines_[0].channels = channels;
    lines_[1].channels = channels;
    // a channel that one line does not carry is left to the channel wait
    if (size > 1 && random_.chance(0.3))
      lines_[random_.below(2)].channels.pop_back();
    for (int l = 0; l < 2; l++)
      lines_[l].rate = random_.pick(std::vector<double>{0.9, 0.6, 0.3, 0.1});

    if (random_.chance(0.2)) {
      uint32_t channel = random_.pick(channels);
      feed_[channel] = start_number();
    }
  }

  void write_settings() {
    requests_.push_back(Request{true, CHANNEL_WAIT, settings_.channel_wait});
    requests_.push_back(Request{true, LINE_TIMEOUT, settings_.line_timeout});
    requests_.push_back(Request{true, LINE_CTRL, settings_.line_ctrl});
  }

  uint32_t near_expected(uint32_t channel) {
    static const std::vector<uint32_t> offsets = {
        0, 0, 0, 0, 1, 1, 2, 3, 4, 5, 6, 0xFFFFFFFFu, 0xFFFFFFFEu, 0xFFFFFFFCu, 0xFFFFFFFBu, 0xFFFFFF38u,
        254, 255, 256, 257, 258, 300, 511, 512, 1000, 0x7FFFFFFFu, 0x80000000u, 0x80000001u, 0xFFFFFF00u};
    uint32_t offset = random_.chance(0.1) ? random_.word() : random_.chance(0.2) ? 5 + random_.below(300) : random_.pick(offsets);
    return expected_[channel] + offset;
  }

  // records of one frame are consecutive numbers of one channel, then its report
  void generate(Varb_cosim *top, int l, uint64_t now) {
    Line &line = lines_[l];
    if (line.stream.size() >= 6 || !random_.chance(line.rate))
      return;

    if (line.frame_left == 0 && random_.chance(settings_.empty_frame)) {
      Item report{};
      report.report = true;
      report.ok = !random_.chance(settings_.fail);
      report.channel = random_.pick(line.channels);
      report.first = position_[l][report.channel];
      report.count = 0;
      report.ready = now;
      line.stream.push_back(report);
      return;
    }

    if (line.frame_left == 0) {
      uint32_t channel = random_.pick(line.channels);
      uint32_t count = random_.chance(0.9) ? 1 + random_.below(4) : 1 + random_.below(20);
      if (random_.chance(settings_.long_frame))
        count = 256 + random_.below(3840);
      // A long frame often loses a number among its last records, so that its line still holds the numbers
      // after it, far from the first, when the report comes.
      uint32_t late_loss = count > 255 && random_.chance(0.5) ? count - 1 - random_.below(4) : 0;

      // The decoder's report spans its frame's first to last record, so numbers that it drops inside the
      // frame lie in the reported range. The span stays within the 4,095 of a 12-bit count.
      line.frame_offsets.assign(1, 0);
      for (uint32_t i = 1; i < count; i++) {
        uint32_t skip = random_.chance(settings_.inner_loss) ? 1 + random_.below(3) : 0;
        if (i == late_loss)
          skip = 1;
        if (line.frame_offsets.back() + 1 + skip + (count - 1 - i) > 4094)
          skip = 0;
        line.frame_offsets.push_back(line.frame_offsets.back() + 1 + skip);
      }
      uint32_t span = line.frame_offsets.back() + 1;
      uint32_t first;
      if (random_.chance(settings_.near_expected)) {
        first = near_expected(channel);
      } else {
        first = position_[l][channel];
        if (static_cast<int32_t>(feed_[channel] - first) > 40)
          first = feed_[channel] - random_.below(8);
        if (random_.chance(settings_.loss))
          first += random_.chance(0.8) ? 1 + random_.below(4) : random_.chance(0.9) ? 5 + random_.below(300) : random_.word();
        position_[l][channel] = first + span;
        if (static_cast<int32_t>(first + span - feed_[channel]) > 0)
          feed_[channel] = first + span;
      }
      line.frame_ok = !random_.chance(settings_.fail);
      // a corrupt header number carries the whole frame elsewhere
      if (!line.frame_ok && random_.chance(0.5))
        first += random_.chance(0.7) ? 1 + random_.below(8) : random_.word();
      line.frame_channel = channel;
      line.frame_first = first;
      line.frame_sent = 0;
      line.frame_span = span;
      line.frame_left = static_cast<int>(count);
    }

    // notice lead of five or more
    uint64_t ready = now + 5 + (random_.chance(0.2) ? random_.below(4) : 0);
    if (!line.stream.empty() && line.stream.back().ready > ready)
      ready = line.stream.back().ready;

    Item item{};
    item.report = false;
    item.record = random_record();
    uint32_t seq = line.frame_first + line.frame_offsets[line.frame_sent++];
    item.record.set(line.frame_channel, seq);
    item.ready = ready;
    line.stream.push_back(item);
    if (random_.chance(settings_.notice))
      set_notice(top, l, line.frame_channel, seq);

    if (--line.frame_left == 0) {
      Item report{};
      report.report = true;
      report.ok = line.frame_ok;
      report.channel = line.frame_channel;
      report.first = line.frame_first;
      report.count = line.frame_span;
      report.ready = ready;
      line.stream.push_back(report);
    }
  }

  // drained record first, then stream
  void send(Varb_cosim *top, int l, uint64_t now) {
    Line &line = lines_[l];
    bool drained = false;
    if (!line.drains.empty() && line.drains.front().at <= now) {
      if (line.drains.front().at < now)
        model_error("a drained record missed its cycle", now);
      const Record &record = line.drains.front().record;
      top->rec_valid |= 1u << l;
      top->rec_drained |= 1u << l;
      for (int w = 0; w < 8; w++)
        top->rec_data[8 * l + w] = record.words[w];
      line.drains.pop_front();
      drained = true;
      cases_[DRAINED_ARRIVAL]++;
    }

    bool record_sent = false;
    bool report_sent = false;
    while (!line.stream.empty()) {
      Item &head = line.stream.front();
      if (head.ready > now)
        break;
      if (head.report) {
        if (report_sent || line.reports_queued >= 2)
          break;
        top->frame_valid |= 1u << l;
        top->frame_ok = (top->frame_ok & ~(1u << l)) | (head.ok ? 1u : 0u) << l;
        top->frame_channel = (top->frame_channel & ~(63u << (6 * l))) | head.channel << (6 * l);
        top->frame_first = (top->frame_first & ~(0xFFFFFFFFull << (32 * l))) | static_cast<uint64_t>(head.first) << (32 * l);
        top->frame_count = (top->frame_count & ~(0xFFFu << (12 * l))) | head.count << (12 * l);
        line.reports_queued++;
        report_sent = true;
        cases_[head.count == 0 ? EMPTY_REPORT : REPORT]++;
        line.stream.pop_front();
        if (random_.chance(0.5))
          break;
        continue;
      }

      if (record_sent || !line.ready_seen[settings_.ready_lag - 1])
        break;
      int free_tags[4];
      int free_count = 0;
      for (int t = 0; t < 4; t++) {
        if (!line.taken[t] && line.free_at[t] <= now)
          free_tags[free_count++] = t;
      }
      if (free_count == 0)
        break;
      if (drained) {
        cases_[LIVE_BEHIND_DRAINED]++;
        break;
      }

      int tag = free_tags[random_.below(free_count)];
      if (line.released_at[tag] != 0 && now - line.released_at[tag] == 2)
        cases_[TAG_REUSED_AT_ONCE]++;
      line.taken[tag] = true;
      line.pending[tag] = head.record;
      top->rec_valid |= 1u << l;
      top->rec_tag = (top->rec_tag & ~(3u << (2 * l))) | static_cast<uint32_t>(tag) << (2 * l);
      for (int w = 0; w < 8; w++)
        top->rec_data[8 * l + w] = head.record.words[w];
      line.stream.pop_front();
      record_sent = true;

      // report in the cycle after its last record at the earliest, as the decoder sends it
      if (!line.stream.empty() && line.stream.front().report) {
        uint32_t delay = random_.pick(std::vector<uint32_t>{1, 1, 1, 2, 3});
        line.stream.front().ready = std::max(line.stream.front().ready, now + delay);
      }
    }

    if (line.taken[0] && line.taken[1] && line.taken[2] && line.taken[3])
      cases_[l == 0 ? ALL_TAGS_A : ALL_TAGS_B]++;
  }

  void command(Line &line, uint32_t op, uint32_t tag, uint32_t address, uint64_t now) {
    if (op == WIN_RELEASE || op == WIN_HOLD) {
      cases_[op == WIN_HOLD ? HOLD : RELEASE]++;
      if (!line.taken[tag]) {
        model_error("a verdict for a free pending entry", now);
        return;
      }
      if (op == WIN_HOLD) {
        if (line.pending[tag].slot() != address)
          model_error("a hold at another slot than its record's", now);
        line.window[address] = line.pending[tag];
        line.window_valid[address] = true;
      }
      // the decoder registers the command, so the entry is free again two to four cycles later
      line.taken[tag] = false;
      line.released_at[tag] = now;
      line.free_at[tag] = now + 2 + random_.below(3);
      return;
    }
    if (op != WIN_DRAIN) {
      model_error("a window command of unknown kind", now);
      return;
    }

    cases_[DRAIN_COMMAND]++;
    Drain drain;
    drain.at = now + static_cast<uint64_t>(drain_latency_);
    if (line.window_valid[address]) {
      drain.record = line.window[address];
    } else {
      uint32_t channel = address >> 2;
      uint32_t seq = random_.chance(0.5) ? random_.word() : expected_[channel] + random_.below(8);
      drain.record = random_record();
      drain.record.set(channel, (seq & ~3u) | (address & 3));
      empty_drains_++;
    }
    if (!line.drains.empty() && line.drains.back().at >= drain.at)
      model_error("two drains of one line in one cycle", now);
    line.drains.push_back(drain);
  }

  // configuration bridge
  void bridge(Varb_cosim *top) {
    if (!driving_ && !awaiting_) {
      if (!requests_.empty()) {
        current_ = requests_.front();
        requests_.pop_front();
        driving_ = true;
      } else if (random_.chance(settings_.request)) {
        current_ = random_request();
        driving_ = true;
      }
    }
    if (driving_) {
      top->cfg_valid = 1;
      top->cfg_write = current_.write ? 1 : 0;
      top->cfg_addr = current_.address;
      top->cfg_wdata = current_.data;
    }
  }

  Request random_request() {
    Request request;
    request.write = random_.chance(0.3);
    if (request.write) {
      // epoch values or unmapped words
      if (random_.chance(0.5)) {
        request.address = random_.below(3);
        request.data = request.address == LINE_CTRL ? settings_.line_ctrl
                       : request.address == LINE_TIMEOUT ? settings_.line_timeout : settings_.channel_wait;
      } else {
        request.address = 12 + random_.below(1012);
        request.data = random_.word();
      }
    } else {
      request.address = random_.chance(0.9) ? random_.below(12) : 12 + random_.below(1012);
      request.data = random_.word();
    }
    return request;
  }

  void set_notice(Varb_cosim *top, int l, uint32_t channel, uint32_t seq) {
    top->notice_valid |= 1u << l;
    top->notice_channel = (top->notice_channel & ~(63u << (6 * l))) | channel << (6 * l);
    top->notice_seq = (top->notice_seq & ~(0xFFFFFFFFull << (32 * l))) | static_cast<uint64_t>(seq) << (32 * l);
  }

  Random random_;
  int drain_latency_;
  Settings settings_;
  Line lines_[2];
  std::deque<Request> requests_;
  Request current_{};
  bool driving_ = false;
  bool awaiting_ = false;
  uint32_t register_value_[3];
  uint32_t expected_[64];
  uint32_t feed_[64];
  uint32_t position_[2][64];
  uint64_t next_epoch_ = 0;
  uint64_t epochs_ = 0;
  uint64_t model_errors_ = 0;
  uint64_t empty_drains_ = 0;
  uint64_t cases_[CASE_COUNT];
};

}  // namespace

int main(int argc, char **argv) {
  uint64_t cycles = 40000000;
  uint64_t seed = 1;
  int drain_latency = 4;
  for (int i = 1; i < argc; i++) {
    std::string argument = argv[i];
    if (argument == "--cycles" && i + 1 < argc)
      cycles = std::strtoull(argv[++i], nullptr, 10);
    else if (argument == "--seed" && i + 1 < argc)
      seed = std::strtoull(argv[++i], nullptr, 10);
    else if (argument == "--drain-latency" && i + 1 < argc)
      drain_latency = std::atoi(argv[++i]);
    else if (argument.rfind("+verilator", 0) != 0) {
      std::printf("FAIL arb-cosim: unknown argument %s\n", argv[i]);
      return 1;
    }
  }
  if (drain_latency < 1 || drain_latency > 16) {
    std::printf("FAIL arb-cosim: drain latency %d out of range\n", drain_latency);
    return 1;
  }

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(0);
  auto top = std::make_unique<Varb_cosim>(context.get());
  Stimulus stimulus(seed, drain_latency);
  Random resets(seed ^ 0x5EED5EEDull);

  std::vector<uint64_t> faults(fault_count, 0);
  uint64_t compared = 0;
  uint64_t reset_count = 0;
  uint64_t drained_overruns = 0;
  uint64_t drains_held = 0;
  uint64_t skipped = 0;
  uint64_t skip_until = 0;
  uint64_t reset_until = 4;

  for (uint64_t now = 0; now < cycles; now++) {
    // rare resets in mid-run, so the sweep and the state it leaves are compared again
    if (now > reset_until + 1000 && resets.chance(5e-6)) {
      reset_until = now + 1 + resets.below(4);
      reset_count++;
    }
    bool in_reset = now < reset_until;
    if (in_reset && now + 1 == reset_until)
      stimulus.clear();

    top->clk = 0;
    top->rst_n = in_reset ? 0 : 1;
    stimulus.apply(top.get(), now, in_reset);
    top->eval();

    // The revised unit holds back a drain while its drained queue could overfill, which the reference does
    // not, so the outputs part there. Both units are reset and the cycles up to the end of the reset skipped.
    if (top->drain_held && !in_reset && now >= skip_until) {
      if (drains_held++ < 3)
        std::printf("HELD cycle %llu: a drain waits for room in the drained queue, both units reset\n",
                    static_cast<unsigned long long>(now));
      reset_until = now + 2 + resets.below(3);
      skip_until = reset_until + 1;
    }
    if (now < skip_until && now > 0) {
      skipped++;
      top->clk = 1;
      top->eval();
      continue;
    }

    uint32_t differ = top->differ;
    if (differ != 0) {
      std::string fields;
      for (int i = 0; i < output_count; i++) {
        if (differ >> i & 1)
          fields += std::string(fields.empty() ? "" : ", ") + output_names[i];
      }
      std::printf("MISMATCH cycle %llu: %s\n", static_cast<unsigned long long>(now), fields.c_str());
      std::printf("FAIL arb-cosim: outputs differ at cycle %llu after %llu cycles compared (seed %llu)\n",
                  static_cast<unsigned long long>(now), static_cast<unsigned long long>(compared),
                  static_cast<unsigned long long>(seed));
      return 1;
    }
    compared++;

    uint32_t probe = top->probe;
    if (probe >> 1 & 1)
      stimulus.count(SQUASH);
    if (probe >> 3 & 1)
      stimulus.count(DROP);
    static const Case probed[] = {
        DRAINED_WAITING, REPLAY, PARK, PARKED_DECIDED, EARLY_DRAIN, DRAIN_BEHIND_HOLD, CHANNEL_WAIT_GAP, LINE_DOWN};
    for (int i = 0; i < 8; i++) {
      if (probe >> (8 + i) & 1)
        stimulus.count(probed[i]);
    }
    if (top->wide_report & 1)
      stimulus.count(WIDE_REPORT);
    if (top->wide_report >> 1 & 1)
      stimulus.count(WIDE_DISCARD);

    // the reference loses a drained record when a replay waits for a credit with five drains in flight, after
    // which neither unit keeps to its specification, so both are reset at once
    if (top->drained_queued >= 3)
      stimulus.count(DRAINED_THREE_WAITING);
    uint32_t fault = top->fault;
    if ((fault >> DRAINED_OVERRUN & 1) && !in_reset) {
      fault &= ~(1u << DRAINED_OVERRUN);
      if (drained_overruns++ < 3)
        std::printf("OVERRUN cycle %llu: drained queue of the reference, both units reset\n",
                    static_cast<unsigned long long>(now));
      reset_until = now + 2 + resets.below(3);
    }
    for (int i = 0; i < fault_count; i++) {
      if ((fault >> i & 1) && faults[i]++ < 3)
        std::printf("FAULT cycle %llu: %s\n", static_cast<unsigned long long>(now), fault_names[i]);
    }
    if (!in_reset)
      stimulus.observe(top.get(), now);

    top->clk = 1;
    top->eval();
  }
  top->final();

  std::printf("CYCLES compared %llu seed %llu resets %llu epochs %llu drain latency %d\n",
              static_cast<unsigned long long>(compared), static_cast<unsigned long long>(seed),
              static_cast<unsigned long long>(reset_count), static_cast<unsigned long long>(stimulus.epochs()),
              drain_latency);
  std::printf("OVERRUNS drained queue of the reference %llu, each followed by a reset\n",
              static_cast<unsigned long long>(drained_overruns));
  std::printf("HELD drains held back by the revised unit %llu, each followed by a reset, %llu cycles skipped\n",
              static_cast<unsigned long long>(drains_held), static_cast<unsigned long long>(skipped));
  for (int i = 0; i < CASE_COUNT; i++)
    std::printf("CASE %s %llu\n", case_names[i], static_cast<unsigned long long>(stimulus.cases(static_cast<Case>(i))));
  std::printf("MODEL out_of_step %llu drains_of_empty_slots %llu\n",
              static_cast<unsigned long long>(stimulus.model_errors()),
              static_cast<unsigned long long>(stimulus.empty_drains()));

  bool failed = false;
  if (compared == 0 || compared + skipped != cycles) {
    std::printf("FAIL arb-cosim: %llu of %llu cycles compared\n", static_cast<unsigned long long>(compared),
                static_cast<unsigned long long>(cycles));
    failed = true;
  }
  for (int i = 0; i < CASE_COUNT; i++) {
    if (stimulus.cases(static_cast<Case>(i)) == 0) {
      std::printf("FAIL arb-cosim: case %s never seen\n", case_names[i]);
      failed = true;
    }
  }
  // the stimulus must keep to what the reference can take, or equal outputs prove little
  for (int i = 0; i < fault_count; i++) {
    if (faults[i] != 0) {
      std::printf("FAIL arb-cosim: %s in the reference %llu times\n", fault_names[i],
                  static_cast<unsigned long long>(faults[i]));
      failed = true;
    }
  }
  if (stimulus.model_errors() != 0) {
    std::printf("FAIL arb-cosim: the stimulus model fell out of step with the reference %llu times\n",
                static_cast<unsigned long long>(stimulus.model_errors()));
    failed = true;
  }
  if (failed)
    return 1;
  std::printf("PASS arb-cosim: %llu cycles compared, every output equal, every case seen (seed %llu)\n",
              static_cast<unsigned long long>(compared), static_cast<unsigned long long>(seed));
  return 0;
}
